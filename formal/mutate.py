#!/usr/bin/env python3
"""Write a copy of an RTL unit with one sign-off mutant, or a variant of it, put in by text edits."""

import argparse
import pathlib
import sys

# Mutant 11: bit 2 of BUFFER_DEPTH inverted in the credit test, in the body_step
# copy of advance() alone. The test takes the full-credit value as an argument so
# that each copy can be given its own.
INGRESS_ARGUMENT = [
    ("function automatic step_t advance(input logic beat_taken, input logic beat_last);",
     "function automatic step_t advance(input logic beat_taken, input logic beat_last,\n"
     "                                  input logic [CREDIT_BITS-1:0] full_credit);"),
    ("if (credit[m] != CREDIT_BITS'(BUFFER_DEPTH)) begin",
     "if (credit[m] != full_credit) begin"),
    ("last_step = advance(1'b1, 1'b1);",
     "last_step = advance(1'b1, 1'b1, CREDIT_BITS'(BUFFER_DEPTH));"),
]
INGRESS_BODY = [
    ("idle_step = advance(1'b0, 1'b0);",
     "idle_step = advance(1'b0, 1'b0, CREDIT_BITS'(BUFFER_DEPTH));"),
    ("body_step = advance(1'b1, 1'b0);",
     "body_step = advance(1'b1, 1'b0, CREDIT_BITS'(BUFFER_DEPTH) ^ 3'b100);"),
]
INGRESS_IDLE = [
    ("idle_step = advance(1'b0, 1'b0);",
     "idle_step = advance(1'b0, 1'b0, CREDIT_BITS'(BUFFER_DEPTH) ^ 3'b100);"),
    ("body_step = advance(1'b1, 1'b0);",
     "body_step = advance(1'b1, 1'b0, CREDIT_BITS'(BUFFER_DEPTH));"),
]

# Mutant 31: bit 1 of the write_antenna register inverted at its output. Every
# reader sees the inverted bit, and that includes the register's own hold path,
# which is written out here as a default assignment.
SEQUENCER_OUTPUT = [
    ("    logic [2:0] write_antenna;\n",
     "    logic [2:0] write_antenna;\n    logic [2:0] write_antenna_seen;\n"
     "    assign write_antenna_seen = write_antenna ^ 3'b010;\n"),
    ("        end else begin\n            recon_last <= recon_valid & (recon_index == 7'd127);",
     "        end else begin\n            write_antenna <= write_antenna_seen;\n"
     "            recon_last <= recon_valid & (recon_index == 7'd127);"),
    ("written[write_antenna] <= 1'b1;", "written[write_antenna_seen] <= 1'b1;"),
]

# The same inversion at the read alone, with the hold path left intact
SEQUENCER_READ = [
    ("written[write_antenna] <= 1'b1;", "written[write_antenna ^ 3'b010] <= 1'b1;"),
]

MUTANTS = {
    "ingress_body": ("ingress", INGRESS_ARGUMENT + INGRESS_BODY),
    "ingress_idle": ("ingress", INGRESS_ARGUMENT + INGRESS_IDLE),
    "sequencer_output": ("sequencer", SEQUENCER_OUTPUT),
    "sequencer_read": ("sequencer", SEQUENCER_READ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--rtl", required=True, help="the unit's source file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    module, edits = MUTANTS[args.mutant]
    text = pathlib.Path(args.rtl).read_text()

    # Each edit must match exactly once, so that a change to the RTL stops the
    # proof instead of leaving the unit unmutated.
    edits = [(f"module {module} #(", f"module {module}_mutant #(")] + edits
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate.py: {args.mutant}: {count} matches in {args.rtl} for {old.strip()!r}")
        text = text.replace(old, new)

    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
