#!/usr/bin/env python3
"""Find the metal-only patch's anchor nets on a routed eco_b netlist by function.

Synthesis renames the cells behind the register block whenever the RTL
changes, so the nets that the patch takes its inputs from are found again
here. Each anchor is a Boolean function of named registers and ports; a net
is a candidate when the logic cone behind it reads exactly those signals,
and it is chosen when it computes the function on every input pattern
tried (all of them up to 14 inputs, else 4,096 drawn ones). Where several
nets carry the function, the one furthest from the registers is taken, so
that hold buffers on the way stay in front of the patch.
"""

import argparse
import itertools
import random
import re
import sys

# Anchors: name -> (inputs, function of a dict of input values)
# Inputs are ("reg", RTL register name, bit or None) or ("port", name, bit).


def reg(name, bit=None):
    return ("reg", name, bit)


def port(name, bit=None):
    return ("port", name, bit)


def word(values, kind, name, low, high):
    return sum(values[(kind, name, bit)] << (bit - low) for bit in range(low, high + 1))


def write_config(v):
    accept_address = v[port("s_axi_awvalid")] & v[reg("u_registers.awready_q")]
    accept_data = v[port("s_axi_wvalid")] & v[reg("u_registers.wready_q")]
    fire = (v[reg("u_registers.address_held")] | accept_address) & (v[reg("u_registers.data_held")] | accept_data)
    held = word(v, "reg", "u_registers.held_word", 0, 9)
    given = word(v, "port", "s_axi_awaddr", 2, 11)
    chosen = held if v[reg("u_registers.address_held")] else given
    return fire & int(chosen == 2)


WRITE_CONFIG_INPUTS = (
    [port("s_axi_awvalid"), reg("u_registers.awready_q"), port("s_axi_wvalid"), reg("u_registers.wready_q"),
     reg("u_registers.address_held"), reg("u_registers.data_held")]
    + [reg("u_registers.held_word", bit) for bit in range(10)]
    + [port("s_axi_awaddr", bit) for bit in range(2, 12)]
)

ANCHORS = {
    "axi_reset_n": ([("pin", "u_axi_reset.u_bypass/X", None)], lambda v: 1 - v[("pin", "u_axi_reset.u_bypass/X", None)]),
    "write_config_n": (WRITE_CONFIG_INPUTS, lambda v: 1 - write_config(v)),
    "write_strobe2_n": ([reg("u_registers.data_held"), reg("u_registers.held_strobe", 2), port("s_axi_wstrb", 2)],
                        lambda v: 1 - (v[reg("u_registers.held_strobe", 2)] if v[reg("u_registers.data_held")]
                                       else v[port("s_axi_wstrb", 2)])),
    "config_read": ([port("s_axi_araddr", bit) for bit in range(2, 12)]
                    + [port("s_axi_arvalid"), reg("u_registers.arready_q"), ("pin", "u_axi_reset.u_bypass/X", None)],
                    lambda v: v[port("s_axi_arvalid")] & v[reg("u_registers.arready_q")]
                    & (1 - v[("pin", "u_axi_reset.u_bypass/X", None)])
                    & int(word(v, "port", "s_axi_araddr", 2, 11) == 2)),
}
for data_bit in range(16, 24):
    ANCHORS[f"write_data_{data_bit}"] = (
        [reg("u_registers.data_held"), reg("u_registers.held_data", data_bit), port("s_axi_wdata", data_bit)],
        (lambda b: lambda v: v[reg("u_registers.held_data", b)] if v[reg("u_registers.data_held")]
         else v[port("s_axi_wdata", b)])(data_bit))


def read_functions(liberty):
    """Output pin function of every combinational cell, in Python syntax."""
    functions = {}
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell:
            text = match.group(1)
            if "IQ" in text:
                continue
            # Bit 0 of Python's integer operators gives the Boolean result
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b([A-Z]\w*)\b", r"p['\1']", text)
            functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def read_netlist(path):
    """Cells with their pin connections; nets by name."""
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    cells = []
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.group(1), match.group(2), match.group(3)
        connections = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)", pins):
            net = pin_match.group(2)
            if net:
                connections[pin_match.group(1)] = net.strip()
        cells.append((master, name.lstrip("\\").strip(), connections))
    return cells


def unescape(net):
    return net.lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed eco_b netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True, help="Tcl file of anchors for the patch")
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    cells = read_netlist(arguments.netlist)
    if len(cells) < 1000:
        print(f"metal_anchors: only {len(cells)} cells read from {arguments.netlist}")
        return 1

    # Drivers, and the named sources: register outputs, ports and named pins
    driver = {}
    sources = {}
    for master, name, connections in cells:
        cell_functions = functions.get(master)
        if cell_functions is None:
            for pin, net in connections.items():
                if pin in ("Q", "Q_N"):
                    sources[unescape(net)] = ("flop", name, pin)
            continue
        for pin, net in connections.items():
            if pin in cell_functions:
                driver[unescape(net)] = (master, name, connections, cell_functions[pin])
                sources.setdefault(("pin", name + "/" + pin), unescape(net))

    def register_net(rtl, bit):
        wanted = rtl + (f"[{bit}]" if bit is not None else "")
        found = [net for net, source in sources.items() if isinstance(source, tuple) and source[0] == "flop"
                 and source[2] == "Q" and re.match(re.escape(wanted) + r"\$_", source[1])]
        if len(found) != 1:
            raise LookupError(f"register {wanted}: {len(found)} outputs")
        return found[0]

    def input_net(key):
        kind, name, bit = key
        if kind == "reg":
            return register_net(name, bit)
        if kind == "port":
            return name + (f"[{bit}]" if bit is not None else "")
        pin_net = sources.get(("pin", name))
        if pin_net is None:
            raise LookupError(f"pin {name} not found")
        return pin_net

    # Cone support, stopping at the named inputs, registers, ports and ties
    support_memo = {}

    def support(net, stops, depth=0):
        if net in stops:
            return frozenset([net])
        if net in support_memo:
            return support_memo[net]
        entry = driver.get(net)
        if entry is None or depth > 40:
            result = frozenset([net])
        else:
            master, name, connections, _ = entry
            result = frozenset()
            for pin, input_name in connections.items():
                if pin in functions.get(master, {}):
                    continue
                result |= support(unescape(input_name), stops, depth + 1)
        support_memo[net] = result
        return result

    def evaluate(net, values, memo, stops):
        if net in stops:
            return values[net]
        if net in memo:
            return memo[net]
        master, name, connections, code = driver[net]
        pins = {pin: evaluate(unescape(input_name), values, memo, stops)
                for pin, input_name in connections.items() if pin not in functions.get(master, {})}
        result = eval(code, {}, {"p": pins}) & 1
        memo[net] = result
        return result

    def depth_of(net, stops):
        if net in stops or net not in driver:
            return 0
        master, name, connections, _ = driver[net]
        return 1 + max((depth_of(unescape(n), stops) for pin, n in connections.items()
                        if pin not in functions.get(master, {})), default=0)

    random.seed(1)
    lines = ["# Metal-only patch anchors on this eco_b database",
             f"# Generated by eco/layout/metal_anchors.py from {arguments.netlist}"]
    failures = 0
    for anchor, (inputs, function) in ANCHORS.items():
        try:
            nets = [input_net(key) for key in inputs]
        except LookupError as error:
            print(f"metal_anchors: {anchor}: {error}")
            failures += 1
            continue
        stops = set(nets)
        support_memo.clear()
        wanted = frozenset(nets)
        candidates = [net for net in driver if net not in stops and support(net, stops) == wanted]
        if len(inputs) <= 14:
            patterns = list(itertools.product((0, 1), repeat=len(inputs)))
        else:
            patterns = []
            for _ in range(4096):
                pattern = [random.randint(0, 1) for _ in inputs]
                if anchor == "write_config_n" and random.random() < 0.5:
                    for index, key in enumerate(inputs):
                        if key[1] in ("u_registers.held_word", "s_axi_awaddr"):
                            bit = key[2] - (2 if key[1] == "s_axi_awaddr" else 0)
                            pattern[index] = int(bit == 1)
                patterns.append(pattern)
        matches = []
        for net in candidates:
            ok = True
            for pattern in patterns:
                values = {net_name: value for net_name, value in zip(nets, pattern)}
                keyed = {key: value for key, value in zip(inputs, pattern)}
                if evaluate(net, values, {}, stops) != function(keyed):
                    ok = False
                    break
            if ok:
                matches.append(net)
        if not matches:
            print(f"metal_anchors: {anchor}: no net computes it among {len(candidates)} with its inputs")
            failures += 1
            continue
        best = max(matches, key=lambda net: (depth_of(net, stops), net))
        master, name, connections, _ = driver[best]
        out_pin = [pin for pin, n in connections.items() if unescape(n) == best and pin in functions[master]][0]
        print(f"metal_anchors: {anchor}: {name}/{out_pin} ({master}), {len(matches)} nets carry it")
        lines.append(f"set metal_anchor({anchor}) {{pin:{name}/{out_pin}}}")
    if failures:
        print(f"metal_anchors: FAIL, {failures} anchors not found")
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
