#!/usr/bin/env python3
"""Copy the RTL of design.json into a build folder, optionally with Icarus rewrites or a reset removed."""
import argparse
import json
import os
import re
import sys

# Icarus 13 rejects a variable index into the outer dimension of a packed array when
# another select follows it. Each rewrite keeps the value, and X in the index still
# gives X (or no write), as the original select does. Size casts are avoided on purpose,
# because Verilator and Icarus size a cast shift differently.
REWRITES = [
    ("rtl/tile_cache.sv",
     "slot_of(tile_col[t % 2][SLOT_BITS-1:0], tile_row[t / 2][SLOT_BITS-1:0])",
     "slot_of(tile_col[t % 2], tile_row[t / 2])"),
    ("rtl/tile_cache.sv",
     "tag_of(check_col[t % 2][7:SLOT_BITS], check_row[t / 2])",
     "tag_of(check_col[t % 2] >> SLOT_BITS, check_row[t / 2])"),
    ("rtl/tile_cache.sv",
     "bank_pixels[capture_pixel_bank[p]][capture_pixel_half[p]]",
     "bank_pixels[capture_pixel_bank[p]] >> (30 * capture_pixel_half[p])"),
    ("rtl/tile_cache_fill.sv",
     "entry_last[b][queue_head[b]]",
     "((entry_last[b] >> queue_head[b]) & 4'd1)"),
    ("rtl/tile_cache_fill.sv",
     "burst_banks_done[entry_burst[b][queue_head[b]]][b] <= 1'b1;",
     "case ((entry_burst[b] >> (2 * queue_head[b])) & 8'd3)\n"
     "                        2'd0: burst_banks_done[0][b] <= 1'b1;\n"
     "                        2'd1: burst_banks_done[1][b] <= 1'b1;\n"
     "                        2'd2: burst_banks_done[2][b] <= 1'b1;\n"
     "                        2'd3: burst_banks_done[3][b] <= 1'b1;\n"
     "                    endcase"),
]


def drop_reset(text, register):
    """Delete the first assignment of a register in the file, which must be its reset value."""
    pattern = re.compile(r"^(\s*)" + re.escape(register) + r"\s*<=\s*[^;]+;\s*\n", re.M)
    matches = list(pattern.finditer(text))
    if not matches:
        raise ValueError(f"no reset assignment of {register}")
    first = matches[0]
    return text[:first.start()] + text[first.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root")
    parser.add_argument("output")
    parser.add_argument("--rewrite", action="store_true", help="apply the Icarus rewrites")
    parser.add_argument("--drop-reset", nargs=2, metavar=("FILE", "REGISTER"))
    args = parser.parse_args()

    with open(os.path.join(args.root, "design.json")) as design:
        files = json.load(design)["files"]
    sources = {}
    for name in files:
        with open(os.path.join(args.root, name)) as source:
            sources[name] = source.read()

    if args.rewrite:
        for name, original, replacement in REWRITES:
            if sources[name].count(original) != 1:
                print(f"XPROP FAIL rewrite no longer matches {name}: {original}")
                return 1
            sources[name] = sources[name].replace(original, replacement)
    if args.drop_reset:
        name, register = args.drop_reset
        sources[name] = drop_reset(sources[name], register)
        print(f"removed the reset of {register} in {name}")

    os.makedirs(os.path.join(args.output, "rtl"), exist_ok=True)
    with open(os.path.join(args.output, "files.txt"), "w") as listing:
        for name in files:
            path = os.path.join(args.output, name)
            with open(path, "w") as copy:
                copy.write(sources[name])
            listing.write(path + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
