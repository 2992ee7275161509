#!/usr/bin/env python3
"""The scan_en window for test: the worst of make scan-en-report over every delivered revision."""

import argparse
import os
import re
import sys

CORNERS = ("slow", "fast")
KINDS = ("flop", "gate")

# Each tester rule and the measured window it takes, by scan_en edge and check
RULES = (
    ("fall", "setup", "falls at least", "before the capture edge"),
    ("fall", "hold", "falls no earlier than", "after the last shift edge"),
    ("rise", "hold", "rises no earlier than", "after the capture edge"),
    ("rise", "setup", "rises at least", "before the first unload edge"),
)

NUMBER = r"[+-]?[0-9]+\.[0-9]+"
WORST = re.compile(
    r"^(slow|fast) +(flop|gate) +(setup|hold) +port (rise|fall) +worst (%s) ns \((%s) with (%s) uncertainty\) "
    r"at (\S+) \((\S+), SCE (\S+)\): arrival %s, (?:setup|hold) %s, insertion %s$"
    % (NUMBER, NUMBER, NUMBER, NUMBER, NUMBER, NUMBER))
SPREAD = re.compile(
    r"^(slow|fast) +(flop|gate) +(setup|hold) +port (rise|fall) +pins +[0-9]+  arrival \S+  insertion \S+  "
    r"window \S+ ns$")
UNIT = re.compile(r"^(slow|fast) +unit +\S+ +setup window %s ns$" % NUMBER)


def read_report(path, corner):
    """Worst windows of one report by (kind, check, edge), uncertainty included."""
    if not os.path.isfile(path):
        raise ValueError("%s: missing" % path)
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("FAIL"):
                raise ValueError("%s:%d: %s" % (path, number, line))
            match = WORST.match(line)
            if match:
                if match.group(1) != corner:
                    raise ValueError("%s:%d: corner %s in the %s report" % (path, number, match.group(1), corner))
                key = (match.group(2), match.group(3), match.group(4))
                if key in worst:
                    raise ValueError("%s:%d: second worst line for %s" % (path, number, " ".join(key)))
                worst[key] = (float(match.group(6)), match.group(8))
            elif not (SPREAD.match(line) or UNIT.match(line)):
                raise ValueError("%s:%d: unparsed line: %s" % (path, number, line))
    missing = [" ".join((kind, check, edge)) for kind in KINDS for edge, check, _, _ in RULES
               if (kind, check, edge) not in worst]
    if missing:
        raise ValueError("%s: no worst window for %s" % (path, ", ".join(missing)))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("revisions", nargs="+", help="NAME=FOLDER with that revision's scan_en_slow.txt and scan_en_fast.txt")
    arguments = parser.parse_args()

    errors = []
    windows = {}
    for entry in arguments.revisions:
        name, _, folder = entry.partition("=")
        if not name or not folder:
            errors.append("bad revision argument %r" % entry)
            continue
        for corner in CORNERS:
            try:
                report = read_report(os.path.join(folder, "scan_en_%s.txt" % corner), corner)
            except ValueError as error:
                errors.append(str(error))
                continue
            for (kind, check, edge), (window, pin) in report.items():
                windows[(name, corner, kind, check, edge)] = (window, pin)
    if errors:
        for error in errors:
            print("FAIL scan_en_window: " + error)
        return 1

    names = [entry.partition("=")[0] for entry in arguments.revisions]
    lines = ["scan_en at the block's pin against the core_clk pin, in ns, with clock insertion and uncertainty",
             "(worst of the scan flops and clock gates at the slow and fast corners)", ""]
    overall = {}
    for edge, check, rule, reference in RULES:
        lines.append("scan_en %s X ns %s" % (rule, reference))
        for name in names:
            candidates = [(windows[(name, corner, kind, check, edge)], corner, kind)
                          for corner in CORNERS for kind in KINDS]
            (window, pin), corner, kind = max(candidates, key=lambda item: item[0][0])
            lines.append("  %-14s X = %6.3f  (%s, %s %s)" % (name, window, corner, kind, pin))
            if (edge, check) not in overall or window > overall[(edge, check)][0]:
                overall[(edge, check)] = (window, name)
        lines.append("")
    lines.append("every revision:")
    for edge, check, rule, reference in RULES:
        window, name = overall[(edge, check)]
        lines.append("  scan_en %s %.3f ns %s (%s)" % (rule, window, reference, name))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
