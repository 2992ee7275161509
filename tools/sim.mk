# Simulator command for the own checks in scripts/checks.mk

# A check fills in @TOP@ and @FILES@ (its argument file) and appends its
# plusargs. Runs are four-state, with every register starting at X. Specify
# blocks are off, because in a zero-delay run the kit's timing checks can only
# report false violations and set flops to X.
SIM_COMMAND = poppy sim -nospecify --build-threads $(NUM_CORES) --top @TOP@ -f @FILES@
