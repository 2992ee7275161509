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

# The idle clock gate check binds a monitor into every clock gate cell, which
# the main bench may not do, so it runs as a bench of its own around the main
# one. It counts for coverage and mutants, not at a release.
[[extra_bench]]
top = "balkhash_ce_tb"
files = ["tb/gate_idle_monitor.sv", "tb/balkhash_ce_tb.sv"]
plusargs = ["+test=workload", "+test=windows", "+test=strong_path", "+test=stalls +seed=1", "+test=stalls +seed=2",
            "+test=core_reset", "+test=axi_reset +seed=1", "+test=reset_offsets", "+test=registers",
            "+test=saturation", "+test=framing"]
