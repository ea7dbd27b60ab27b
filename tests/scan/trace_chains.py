#!/usr/bin/env python3
"""Trace the scan chains of a structural netlist from scan_out back to scan_in."""
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z", "A_DOUT", "B_DOUT"}
CORE_CHAINS = 8
CHAIN_CLOCKS = ["clk"] * CORE_CHAINS + ["reg_clk"]


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.assigns = {}
        with open(path) as source:
            tokens = [t for t in TOKEN.findall(source.read()) if not t.startswith(("//", "/*"))]
        self.parse(tokens)

    def parse(self, tokens):
        position = tokens.index("module")
        position = tokens.index(";", position) + 1
        while position < len(tokens):
            word = tokens[position]
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                position = tokens.index(";", position) + 1
            elif word == "assign":
                equals = tokens.index("=", position)
                end = tokens.index(";", equals)
                lhs = net_names(tokens[position + 1:equals])
                rhs = net_names(tokens[equals + 1:end])
                for target, source in zip(lhs, rhs):
                    self.assigns[target] = source
                position = end + 1
            else:
                position = self.parse_instance(tokens, position)
        raise ValueError("netlist has no endmodule")

    def parse_instance(self, tokens, position):
        cell, name = tokens[position], tokens[position + 1]
        if tokens[position + 2] != "(":
            raise ValueError(f"cannot parse instance {cell} {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            start = position + 3
            position = start
            while depth > 0 or tokens[position] != ")":
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                position += 1
            pins[pin] = net_names(tokens[start:position])
            position += 1
        self.cells[name] = cell
        self.pins[name] = pins
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    self.drivers[net] = (name, pin)
        return tokens.index(";", position) + 1

    def pin(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        return nets[0] if len(nets) == 1 else None


def net_names(tokens):
    names = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if tokens[index + 1:index + 2] == ["["]:
            names.append(f"{token}[{tokens[index + 2]}]")
            index += 4
        else:
            names.append(token)
            index += 1
    return names


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdfrbp")


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|clkbuf|dlygate)", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_(inv|clkinv)_", cell) is not None


def back_to_source(netlist, net):
    """Follow a net back through buffers and inverters to a flop, a port or a blocking cell."""
    inverted = 0
    for _ in range(256):
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in netlist.drivers:
            return ("net", net, inverted)
        instance, pin = netlist.drivers[net]
        cell = netlist.cells[instance]
        if is_scan_flop(cell) and pin in ("Q", "Q_N"):
            return ("flop", instance, inverted ^ (pin == "Q_N"))
        if is_buffer(cell) or is_inverter(cell):
            inverted ^= is_inverter(cell)
            net = netlist.pin(instance, "A")
            continue
        return ("cell", f"{cell} {instance}", inverted)
    return ("net", net, inverted)


def clock_root(netlist, net, cache):
    path = []
    root = None
    for _ in range(64):
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in netlist.drivers:
            root = net
            break
        instance, pin = netlist.drivers[net]
        cell = netlist.cells[instance]
        if re.match(r"sg13g2_s?lgcp_", cell):
            net = netlist.pin(instance, "CLK")
        elif is_buffer(cell) or is_inverter(cell):
            net = netlist.pin(instance, "A")
        else:
            root = f"{cell} {instance}"
            break
    for visited in path:
        cache[visited] = root
    return root


def trace(netlist):
    """Return one record per chain and a list of failures."""
    chains = []
    failures = []
    owner = {}
    clock_cache = {}
    for chain in range(len(CHAIN_CLOCKS)):
        flops = []
        inverted = 0
        kind, item, polarity = back_to_source(netlist, f"scan_out[{chain}]")
        while kind == "flop":
            if item in owner:
                failures.append(f"chain {chain}: {item} is reached again (already in chain {owner[item]})")
                break
            owner[item] = chain
            flops.append(item)
            inverted ^= polarity
            root = clock_root(netlist, netlist.pin(item, "CLK"), clock_cache)
            if root != CHAIN_CLOCKS[chain]:
                failures.append(f"chain {chain}: {item} is clocked from {root}, not {CHAIN_CLOCKS[chain]}")
            scan_data = netlist.pin(item, "SCD")
            if scan_data is None:
                failures.append(f"chain {chain}: {item} has no scan input")
                break
            kind, item, polarity = back_to_source(netlist, scan_data)
        inverted ^= polarity
        flops.reverse()
        if kind != "flop" and item != f"scan_in[{chain}]":
            failures.append(f"chain {chain}: starts at {kind} {item}, not scan_in[{chain}]")
        if not flops:
            failures.append(f"chain {chain}: no flop between scan_in and scan_out")
        chains.append({"flops": flops, "inverted": inverted, "clock": CHAIN_CLOCKS[chain]})

    missing = [name for name, cell in netlist.cells.items() if is_scan_flop(cell) and name not in owner]
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, for example {missing[0]}")
    return chains, failures


def write_include(path, chains):
    with open(path, "w") as include:
        include.write("function automatic integer chain_length(input integer chain);\n    case (chain)\n")
        for index, chain in enumerate(chains):
            include.write(f"        {index}: chain_length = {len(chain['flops'])};\n")
        include.write("        default: chain_length = 0;\n    endcase\nendfunction\n\n")
        include.write("function automatic integer chain_inverts(input integer chain);\n    case (chain)\n")
        for index, chain in enumerate(chains):
            include.write(f"        {index}: chain_inverts = {chain['inverted']};\n")
        include.write("        default: chain_inverts = 0;\n    endcase\nendfunction\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--include", help="testbench include with the chain lengths")
    parser.add_argument("--order", help="flops of every chain, from scan_in to scan_out")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains, failures = trace(netlist)

    for index, chain in enumerate(chains):
        flops = chain["flops"]
        ends = f"{flops[0]} .. {flops[-1]}" if flops else "-"
        print(f"chain {index}  {chain['clock']:7}  {len(flops):5} flops  inverting {chain['inverted']}  {ends}")
    print(f"{sum(len(chain['flops']) for chain in chains)} scan flops on {len(chains)} chains")

    if args.order:
        with open(args.order, "w") as order:
            for index, chain in enumerate(chains):
                for position, flop in enumerate(chain["flops"]):
                    order.write(f"{index} {position} {flop}\n")
    if failures:
        for failure in failures:
            print(f"TRACE FAIL {failure}")
        return 1
    if args.include:
        write_include(args.include, chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
