#!/usr/bin/env python3
# ==========================================================================
# break_chains.py     Netlist with one skipped and one cut chain
# ==========================================================================

import argparse
import pathlib
import re
import sys

SKIPPED = 2
CUT = 5


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def scan_input(text, name):
    # Span of the net on the SI pin of one instance
    header = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", text)
    if not header:
        fail(f"no instance {name} in the netlist")
    end = text.index(";", header.end())
    pin = re.compile(r"\.SI\s*\(\s*([^()]*?)\s*\)").search(text, header.end(), end)
    if not pin:
        fail(f"{name} has no SI connection")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("chains", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    chains = {}
    for line in args.chains.read_text().splitlines():
        if line.strip():
            chain, name = line.split()
            chains.setdefault(int(chain), []).append(name.replace("\\", ""))
    text = args.netlist.read_text()

    # Skip the middle flip-flop of one chain by feeding its successor from its own SI net
    names = chains[SKIPPED]
    middle = len(names) // 2
    start, end = scan_input(text, names[middle])
    source = text[start:end]
    start, end = scan_input(text, names[middle + 1])
    text = text[:start] + source + text[end:]
    print(f"chain {SKIPPED}: {names[middle + 1]} SI now {source}, skipping {names[middle]}")

    # Cut another chain by tying an SI low
    names = chains[CUT]
    start, end = scan_input(text, names[len(names) // 2])
    text = text[:start] + "1'b0" + text[end:]
    print(f"chain {CUT}: {names[len(names) // 2]} SI tied low")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)


if __name__ == "__main__":
    main()
