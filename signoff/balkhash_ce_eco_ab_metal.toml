# ECO (a) as a metal-only change of the ECO (b) revision, for a chip whose
# ECO (b) base masks are made: make's metal-only stage reconnects spare
# cells of ECO (b)'s routed database and routes only the changed nets. It
# is judged against ECO (b)'s layout, with the RTL and sources of both ECOs.
include = ["signoff/balkhash_ce.limits.toml", "signoff/balkhash_ce.common.toml"]
design = "$build/eco/$patches/design.json"
patience = 3

# axi_clk is core_clk divided by two outside the block, 0 to 0.25 ns late
related_clocks = [["core_clk", "axi_clk"]]

# The build folder; a trial build elsewhere is judged with -D build=FOLDER
[vars]
build = "build"
rev = "eco_ab_metal"
patches = "ab"

# The idle clock gate check of the base's configuration, around the
# revision's own patched bench, for coverage and mutants (not at a release).
# The runs name the patched cases as the revision's design file does, for
# the build folder that make passes.
[[extra_bench]]
top = "balkhash_ce_tb"
files = ["$build/eco/$patches/src/tb/gate_idle_monitor.sv", "$build/eco/$patches/src/tb/balkhash_ce_tb.sv"]
plusargs = ["+test=workload +cases=build/eco/ab/src/tests/cases",
            "+test=windows +cases=build/eco/ab/src/tests/cases",
            "+test=strong_path +cases=build/eco/ab/src/tests/cases",
            "+test=stalls +seed=1 +cases=build/eco/ab/src/tests/cases",
            "+test=stalls +seed=2 +cases=build/eco/ab/src/tests/cases",
            "+test=core_reset +cases=build/eco/ab/src/tests/cases",
            "+test=axi_reset +seed=1 +cases=build/eco/ab/src/tests/cases",
            "+test=reset_offsets +cases=build/eco/ab/src/tests/cases",
            "+test=registers +cases=build/eco/ab/src/tests/cases",
            "+test=saturation +cases=build/eco/ab/src/tests/cases",
            "+test=framing +cases=build/eco/ab/src/tests/cases",
            "+test=floor +cases=build/eco/ab/src/tests/cases"]

[files]
synth = "$build/eco_ab/synth/balkhash_ce.v"
def = "$build/$rev/flow/results/6_final.def"
gds = "$build/$rev/flow/results/6_final.gds"

# Every cell stays in its place with its size, fill included, so the base
# layers are ECO (b)'s, and so are the pins, the outline and the clock tree.
# The TopMetal1 straps and their vias carry nothing but the grid.
[frozen]
start = "$build/eco_b/flow/results/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = """a metal-only change: ECO (a)'s logic is made of ECO (b)'s spare cells, rewired on the metal layers"""

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
