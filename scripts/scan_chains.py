#!/usr/bin/env python3
"""Trace the scan chains of a netlist from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT"}
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate\w+|inv)_\d+$")
INVERTING_CELLS = re.compile(r"^sg13g2_inv_\d+$")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
SCAN_OUT = re.compile(r"scan_out\[\d+\]")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, top):
    """Return loads by net and the output net of each pin of every cell."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if start is None:
        sys.exit(f"scan_chains: no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    loads = defaultdict(list)
    outputs = {}
    masters = {}
    for statement in body.split(";"):
        assign = ASSIGN.match(statement)
        if assign:
            target, source = net_name(assign.group(1)), net_name(assign.group(2))
            loads[source].append(("assign", target))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "module"):
            continue
        master, instance = match.group(1), net_name(match.group(2))
        masters[instance] = master
        for pin, net in PIN.findall(match.group(3)):
            if not net or net.startswith("{"):
                continue
            if pin in OUTPUT_PINS:
                outputs[(instance, pin)] = net_name(net)
            else:
                loads[net_name(net)].append((instance, pin))
    return loads, outputs, masters


def next_stops(net, loads, outputs, masters):
    """Scan data pins and scan outputs reached from a net through buffers and inverters."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if SCAN_OUT.fullmatch(net):
            stops.append((net, None, parity))
            continue
        for instance, pin in loads.get(net, []):
            if instance == "assign":
                pending.append((pin, parity))
                continue
            master = masters[instance]
            if pin == "SCD":
                stops.append((instance, "SCD", parity))
            elif PASS_CELLS.match(master):
                output = outputs.get((instance, "X"), outputs.get((instance, "Y")))
                if output is not None:
                    flip = 1 if INVERTING_CELLS.match(master) else 0
                    pending.append((output, parity ^ flip))
    return stops


def trace(chain, loads, outputs, masters):
    """Length and inversion of one chain, or an error text."""
    net = f"scan_in[{chain}]"
    length = 0
    parity = 0
    visited = set()
    while True:
        stops = next_stops(net, loads, outputs, masters)
        if not stops:
            return None, parity, f"broken after {length} flops, net {net} reaches no scan data pin"
        if len(stops) > 1:
            names = ", ".join(stop[0] for stop in stops[:3])
            return None, parity, f"branches after {length} flops, net {net} reaches {names}"
        instance, pin, flip = stops[0]
        parity ^= flip
        if pin is None:
            if instance != f"scan_out[{chain}]":
                return None, parity, f"ends on {instance} after {length} flops"
            return length, parity, ""
        if instance in visited:
            return None, parity, f"loops back to {instance} after {length} flops"
        visited.add(instance)
        length += 1
        net = outputs.get((instance, "Q"))
        if net is None:
            return None, parity, f"flop {instance} has no Q net"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="balkhash_ce")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    loads, outputs, masters = read_netlist(args.netlist, args.top)
    scan_flops = {name for name, master in masters.items() if re.match(r"^sg13g2_sdf\w+$", master)}

    # One line a chain: index, length (0 when broken), inversion, note
    on_chains = 0
    status = 0
    for chain in range(args.chains):
        length, parity, error = trace(chain, loads, outputs, masters)
        if length is None:
            status = 1
            print(f"{chain} 0 {parity} {error}")
        else:
            on_chains += length
            print(f"{chain} {length} {parity} ok")

    if status == 0 and on_chains != len(scan_flops):
        print(f"# {len(scan_flops) - on_chains} of {len(scan_flops)} scan flops are on no chain")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
