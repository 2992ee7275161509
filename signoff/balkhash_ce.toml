include = ["signoff/balkhash_ce.limits.toml", "signoff/balkhash_ce.common.toml"]
design = "design.json"
patience = 3

# axi_clk is core_clk divided by two outside the block, 0 to 0.25 ns late
related_clocks = [["core_clk", "axi_clk"]]

# The build folder; a trial build elsewhere is judged with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/balkhash_ce.v"
def = "$build/flow/results/6_final.def"
gds = "$build/flow/results/6_final.gds"
