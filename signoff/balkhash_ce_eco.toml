# The ECO revision: the base's routed database with ECO (b) and then ECO (a)
# laid in by make's ECO stages, judged against the base. Its design file and
# sources are the patched copies that make writes into the build folder.
# balkhash_ce_eco_b.toml counts ECO (b) against the base, and
# balkhash_ce_eco_a.toml counts ECO (a) against ECO (b).
include = ["signoff/balkhash_ce.limits.toml", "signoff/balkhash_ce.common.toml"]
design = "$build/eco/$patches/design.json"
patience = 3

# axi_clk is core_clk divided by two outside the block, 0 to 0.25 ns late
related_clocks = [["core_clk", "axi_clk"]]

# The build folder; a trial build elsewhere is judged with -D build=FOLDER
[vars]
build = "build"
rev = "eco_ab"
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
synth = "$build/$rev/synth/balkhash_ce.v"
def = "$build/$rev/flow/results/6_final.def"
gds = "$build/$rev/flow/results/6_final.gds"

# The routed base is the start. Pins, their order, the outline and the clock
# tree stay, and so do the TopMetal1 straps and their vias, which carry
# nothing but the grid. The ECOs' new registers join existing clock leaves,
# so the tree gains them as sinks. Macro places and the supply nets on the
# lower layers are held by make check-eco-frozen.
[frozen]
start = "$build/flow/results/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = [
    "u_covariance.accumulator*36]$_DFF_P_", "u_registers.saturated_clear$_SDFF_PP0_",
    "u_sequencer.limit_seen$_SDFF_PP0_", "u_sequencer.saturated$_SDFFE_PP0P_",
    "u_registers.floor*", "u_sequencer.floor*", "u_threshold.power_floor*",
]
reason = """a functional ECO on the routed base: macros, pins, grid and clock tree are frozen. The new registers of ECO (b) (the sign bits of the 33-bit accumulator rows, the saturation flag and its clear) and of ECO (a) (the floor in the register file, its shadow and the compare stage's copy) join existing clock leaves and are placed within 100 um of them"""

# Both ECOs together, each of at most 300 added and 300 moved cells
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 600
