#!/usr/bin/env python3
"""Hold buffers of the routed block by stage and path class."""

import argparse
import csv
import re
import sys
from collections import defaultdict

INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.")


class Failure(Exception):
    pass


def read_stage(text):
    name, _, rest = text.partition("=")
    names, _, log = rest.partition(":")
    if not (name and names and log):
        raise Failure(f"--stage wants NAME=LIST:LOG, got {text}")
    try:
        with open(names) as handle:
            buffers = set(handle.read().split())
        with open(log) as handle:
            counts = [int(count) for count in INSERTED.findall(handle.read())]
    except OSError as error:
        raise Failure(f"missing input: {error}")
    if not counts:
        raise Failure(f"{log}: no hold repair count found")
    return name, buffers, sum(counts)


def read_paths(text):
    mode, _, path = text.partition("=")
    rows = {}
    try:
        with open(path, newline="") as handle:
            for number, row in enumerate(csv.DictReader(handle, delimiter="\t"), 2):
                if None in row.values() or None in row:
                    raise Failure(f"{path}:{number}: row of the wrong length")
                if row["slack"] == "-":
                    row["slack"] = None
                    row["delays"] = {}
                else:
                    row["slack"] = float(row["slack"])
                    row["delays"] = {}
                    for item in filter(None, row["path_buffers"].split(",")):
                        buffer, delay = item.split(":")
                        row["delays"][buffer] = float(delay)
                row["area"] = float(row["area"])
                rows[row["buffer"]] = row
    except OSError as error:
        raise Failure(f"missing input: {error}")
    except (KeyError, ValueError) as error:
        raise Failure(f"{path}: unparsed row ({error})")
    if not rows:
        raise Failure(f"{path}: no rows")
    return mode, rows


def endpoint_kind(endpoint):
    if "/" not in endpoint:
        return "output port"
    instance, pin = endpoint.rsplit("/", 1)
    pin = re.sub(r"\[\d+\]$", "", pin)
    if instance.endswith("u_macro"):
        return f"SRAM {pin}"
    return f"register {pin}"


def unit_of(endpoint):
    if "/" not in endpoint:
        return "output ports"
    return endpoint.split("/")[0].split(".")[0]


def path_class(row):
    launch = row["launch"].replace("input:", "input ")
    capture = row["capture"].replace("output:", "")
    return f"{launch} -> {capture}"


def without(row, stage_buffers):
    """Estimated slack of the worst path with this stage's buffers taken out."""
    if row is None or row["slack"] is None:
        return None
    return row["slack"] - sum(delay for buffer, delay in row["delays"].items() if buffer in stage_buffers)


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths))]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" if index == 0 or isinstance(cell, str) and not cell[:1].isdigit()
                               else f"{cell:>{width}}" for index, (cell, width) in enumerate(zip(row, widths))))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", action="append", required=True,
                        help="NAME=LIST:LOG, earliest stage first; LIST holds the hold buffers after that stage")
    parser.add_argument("--paths", action="append", required=True,
                        help="MODE=TABLE from scripts/hold_repairs.tcl: flow, and the sign-off modes")
    parser.add_argument("--margin", type=float, required=True, help="the flow's hold margin, ns")
    parser.add_argument("--pad", type=float, required=True, help="the flow's extra axi_clk hold uncertainty, ns")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    stages = [read_stage(text) for text in args.stage]
    paths = dict(read_paths(text) for text in args.paths)
    if "flow" not in paths or len(paths) < 2:
        raise Failure("--paths needs flow and at least one sign-off mode")
    signoff_modes = [mode for mode in paths if mode != "flow"]

    # Stage of each buffer
    stage_of = {}
    seen = set()
    lines = []
    for name, buffers, logged in stages:
        added = buffers - seen
        if seen - buffers:
            raise Failure(f"{len(seen - buffers)} hold buffers of an earlier stage are gone after {name}")
        if len(added) != logged:
            raise Failure(f"{name}: {len(added)} new hold buffers in the layout, {logged} in the log")
        for buffer in added:
            stage_of[buffer] = name
        seen = buffers
    flow = paths["flow"]
    if set(flow) != seen:
        raise Failure(f"the path table holds {len(flow)} buffers, the last stage {len(seen)}")
    for mode, rows in paths.items():
        if set(rows) != seen:
            raise Failure(f"the {mode} path table does not list the same buffers")
    untimed = [buffer for buffer, row in flow.items() if row["slack"] is None]
    if untimed:
        raise Failure(f"{len(untimed)} hold buffers on no constrained path of the flow constraints, such as {untimed[0]}")

    order = [name for name, _, _ in stages]
    by_stage = {name: {buffer for buffer in stage_of if stage_of[buffer] == name} for name in order}

    def grouped(key):
        groups = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
        for buffer, row in flow.items():
            entry = groups[key(buffer, row)][stage_of[buffer]]
            entry[0] += 1
            entry[1] += row["area"]
        rows = []
        for group in sorted(groups, key=lambda name: -sum(entry[1] for entry in groups[name].values())):
            cells = [group]
            for name in order:
                count, area = groups[group][name]
                cells += [f"{count:,}", f"{area:,.0f}"]
            rows.append(cells)
        return rows

    header = ["class"] + [f"{name} {what}" for name in order for what in ("buffers", "um2")]
    out = []
    totals = [["all"] + [value for name in order for value in
                         (f"{len(by_stage[name]):,}", f"{sum(flow[b]['area'] for b in by_stage[name]):,.0f}")]]
    out.append(table("Hold buffers by stage (logged counts match)", header, totals))
    out.append(table("By launch and capture clock (flow constraints, fast corner)", header,
                     grouped(lambda buffer, row: path_class(row))))
    out.append(table("By unit of the endpoint", header, grouped(lambda buffer, row: unit_of(row["endpoint"]))))
    out.append(table("Into SRAM pins or not", header,
                     grouped(lambda buffer, row: "SRAM" if endpoint_kind(row["endpoint"]).startswith("SRAM")
                             else "other")))
    out.append(table("By endpoint pin", header, grouped(lambda buffer, row: endpoint_kind(row["endpoint"]))))
    out.append(table("Masters", header, grouped(lambda buffer, row: row["master"])))

    # Need of each buffer
    # The slack of its worst path with its own stage's buffers taken out,
    # under the flow constraints and under sign-off's modes.
    def need(buffer):
        stage_buffers = by_stage[stage_of[buffer]]
        signoff = [without(paths[mode][buffer], stage_buffers) for mode in signoff_modes]
        signoff = [value for value in signoff if value is not None]
        layout = without(flow[buffer], stage_buffers)
        row = flow[buffer]
        if not signoff:
            return "untimed by sign-off"
        worst = min(signoff)
        if worst < 0:
            return "sign-off < 0"
        if worst < args.margin:
            return "sign-off < margin"
        if row["launch"] == "axi_clk" and row["capture"] == "axi_clk" and layout + args.pad >= args.margin:
            return "axi_clk pad only"
        if layout < args.margin:
            return "flow < margin"
        return "flow >= margin"

    legend = (f"Slack of the worst path through each buffer with its own stage's buffers taken out: under "
              f"sign-off's modes ({', '.join(signoff_modes)}) below 0 or below the {args.margin:g} ns margin; "
              f"else only the {args.pad:g} ns axi_clk pad puts it under the margin; else under the flow "
              f"constraints below the margin or not.\n")
    out.append(table("Need", header, grouped(lambda buffer, row: need(buffer))) + legend)
    out.append(table("Need by endpoint pin", header,
                     grouped(lambda buffer, row: f"{endpoint_kind(row['endpoint'])}, {need(buffer)}")))

    text = "\n".join(out)
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL hold_repairs: {failure}", file=sys.stderr)
        sys.exit(1)
