#!/usr/bin/env python3
"""Write a copy of a netlist with one scan fault, for the check's own failure test."""
import argparse
import re
import sys

from trace_chains import Netlist, trace


def instance_span(text, name):
    match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if match is None:
        raise ValueError(f"instance {name} not found")
    return match.start(), text.index(";", match.end())


def replace_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    body = text[start:end]
    new_body, count = re.subn(r"\." + pin + r"\(([^()]*)\)", lambda match: f".{pin}({value})", body, count=1)
    if count != 1:
        raise ValueError(f"{name} has no pin {pin}")
    return text[:start] + new_body + text[end:]


def pin_value(text, name, pin):
    start, end = instance_span(text, name)
    return re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end]).group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["swap", "hold"], required=True)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--other", type=int, default=5)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    chains, failures = trace(Netlist(args.netlist))
    if failures:
        print("\n".join(failures))
        return 1

    # swap: the scan inputs of the 100th flops of two chains change places.
    # hold: one flop in the middle of a chain gets its scan enable tied low, so it
    # captures functional data in shift and breaks the chain for the simulation only.
    flop = chains[args.chain]["flops"][min(100, len(chains[args.chain]["flops"]) // 2)]
    if args.fault == "swap":
        other = chains[args.other]["flops"][min(100, len(chains[args.other]["flops"]) // 2)]
        first, second = pin_value(text, flop, "SCD"), pin_value(text, other, "SCD")
        text = replace_pin(text, flop, "SCD", second)
        text = replace_pin(text, other, "SCD", first)
        print(f"swapped the scan inputs of {flop} (chain {args.chain}) and {other} (chain {args.other})")
    else:
        text = replace_pin(text, flop, "SCE", "1'b0")
        print(f"tied SCE of {flop} (chain {args.chain}) low")

    with open(args.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
