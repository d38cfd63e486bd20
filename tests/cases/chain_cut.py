#!/usr/bin/env python3
"""Planted chain break: a copy of a netlist with the scan input of one ScanCell of a STIL chain tied to 0."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("stil")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="cell number counted from scan_in")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stil = pathlib.Path(args.stil).read_text()
    block = re.search(rf'ScanChain "chain{args.chain}" \{{.*?ScanCells(.*?);', stil, re.S)
    if block is None:
        sys.exit(f"chain_cut: {args.stil} has no chain{args.chain}")
    cells = re.findall(r'"([^"]+)"', block.group(1))
    if args.position >= len(cells):
        sys.exit(f"chain_cut: chain{args.chain} has {len(cells)} cells")
    name = cells[args.position]

    text = pathlib.Path(args.netlist).read_text()
    escaped = re.escape("\\" + name) if re.search(r"[^\w]", name) else re.escape(name)
    instance = re.search(rf"^\s*\w+\s+{escaped}\s*\((.*?)\);", text, re.M | re.S)
    if instance is None:
        sys.exit(f"chain_cut: {name} is not an instance of {args.netlist}")
    pins, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", instance.group(1))
    if count != 1:
        sys.exit(f"chain_cut: {name} has no single SI pin")
    pathlib.Path(args.out).write_text(text[:instance.start(1)] + pins + text[instance.end(1):])
    print(f"chain_cut: {args.out}: SI of {name}, cell {args.position} of chain {args.chain}, tied to 0")


if __name__ == "__main__":
    main()
