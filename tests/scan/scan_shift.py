#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py     Shift patterns through every scan chain of a netlist
# ==========================================================================

import argparse
import collections
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
MACRO_MODELS = [ROOT / "tests/models/fakeram_256x128.v",
                ROOT / "tests/models/fakeram7_128x64.v",
                ROOT / "tests/models/ICGx1_ASAP7_75t_R.v"]
CHAINS = 8
PCLK_CHAIN = 7
DRIVEN = {"clk", "pclk", "rst_n", "presetn", "scan_en", "scan_in"}
FLUSH = {"zeros": "0", "ones": "1", "0011": "0011"}


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, what):
    start = time.time()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        print("".join(open(log).readlines()[-30:]), end="")
        fail(f"{what} exited with {result.returncode}, see {log}")
    print(f"{what:<12} {time.time() - start:6.1f} s")


# ==========================================================================
# Chain file and netlist
# ==========================================================================

def read_chains(path):
    chains = collections.defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
            fail(f"{path}:{number}: expected '<chain> <instance>', found '{line}'")
        chains[int(fields[0])].append(fields[1].replace("\\", ""))
    empty = [chain for chain in range(CHAINS) if not chains[chain]]
    if empty:
        fail(f"{path} lists no flip-flop for chain {' '.join(map(str, empty))}")
    return chains


def read_netlist(path):
    text = path.read_text()
    module = re.search(r"^\s*module\s+hdr_engine\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        fail(f"{path} holds no module hdr_engine")
    body = module.group(1)
    inputs = re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M)
    cells = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        cells[name.lstrip("\\")] = cell
    return inputs, cells


def check_instances(chains, cells):
    seen = set()
    problems = []
    for chain, names in sorted(chains.items()):
        for name in names:
            if name in seen:
                problems.append(f"chain {chain}: {name} listed twice")
            seen.add(name)
            if not cells.get(name, "").startswith("SDFH"):
                problems.append(f"chain {chain}: {name} is {cells.get(name, 'not in the netlist')}")
    if problems:
        print("\n".join(problems[:20]))
        fail(f"{len(problems)} chain entries do not name a scan flip-flop of the netlist")
    spare = sorted(name for name, cell in cells.items() if cell.startswith("SDF") and name not in seen)
    print(f"{len(seen)} flip-flops on chains, {len(spare)} scan flip-flops off them")
    for name in spare:
        print(f"  off chain: {name}")


# ==========================================================================
# Patterns
# ==========================================================================

def patterns(chains, seed):
    longest = max(len(names) for names in chains.values())
    random_length = longest + 512
    flush_length = longest + 64
    streams = {}
    segments = {}
    for chain in range(CHAINS):
        generator = random.Random(seed * CHAINS + chain)
        bits = [("random", "".join(generator.choice("01") for _ in range(random_length)))]
        for name, unit in FLUSH.items():
            bits.append((name, (unit * flush_length)[:flush_length]))
        bits.append(("tail", "".join(generator.choice("01") for _ in range(longest))))
        streams[chain] = "".join(part for _, part in bits)
        start = 0
        segments[chain] = []
        for name, part in bits:
            segments[chain].append((name, start, start + len(part)))
            start += len(part)
    return streams, segments


def write_stimulus(path, streams):
    cycles = len(streams[0])
    with open(path, "w") as out:
        for cycle in range(cycles):
            word = sum(int(streams[chain][cycle]) << chain for chain in range(CHAINS))
            out.write(f"{word:02x}\n")
    return cycles


def read_response(path, cycles):
    words = [line.strip() for line in open(path) if line.strip()]
    if len(words) != cycles:
        fail(f"{path} holds {len(words)} cycles, expected {cycles}")
    try:
        values = [int(word, 16) for word in words]
    except ValueError:
        fail(f"{path} holds a value that is not hexadecimal (unknown scan_out?)")
    return {chain: "".join(str(value >> chain & 1) for value in values) for chain in range(CHAINS)}


# ==========================================================================
# Comparison
# ==========================================================================

def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def compare(chains, streams, segments, responses):
    print()
    header = ["chain", "clock", "length", "latency", "inverted", "random", "zeros", "ones", "0011", "result"]
    print("".join(f"{title:>9}" for title in header))
    failures = []
    for chain in range(CHAINS):
        length = len(chains[chain])
        parity = length % 2 == 1
        sent = streams[chain]
        seen = responses[chain]

        # Latency of the random segment, in either polarity
        _, start, end = segments[chain][0]
        key = sent[start:end]
        latency, inverted = None, None
        for polarity, pattern in ((False, key), (True, invert(key))):
            where = seen.find(pattern)
            if where >= 0 and (latency is None or where < latency):
                latency, inverted = where - start, polarity

        # Every bit at the expected latency and polarity
        expected = invert(sent) if parity else sent
        errors = {}
        for name, start, end in segments[chain]:
            if name == "tail":
                continue
            last = min(end, len(seen) - length)
            errors[name] = sum(1 for cycle in range(start, last) if seen[cycle + length] != expected[cycle])
            errors[name] += (end - last)

        passed = latency == length and inverted == parity and not any(errors.values())
        if not passed:
            failures.append(chain)
        row = [chain, "pclk" if chain == PCLK_CHAIN else "clk", length,
               "none" if latency is None else latency,
               "-" if inverted is None else ("yes" if inverted else "no"),
               *[errors[name] for name in ["random", *FLUSH]],
               "pass" if passed else "FAIL"]
        print("".join(f"{str(value):>9}" for value in row))
    print()
    return failures


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("chains", type=pathlib.Path)
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/scansim/run")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds per step")
    args = parser.parse_args()
    begin = time.time()

    # Inputs and tools
    for path in [args.netlist, args.chains, *MACRO_MODELS, HERE / "scan_shift_tb.sv"]:
        if not path.is_file():
            fail(f"missing {path}")
    for tool in ["yosys", "verilator", "make"]:
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    args.work.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist.resolve()

    # Chains against the netlist
    chains = read_chains(args.chains)
    inputs, cells = read_netlist(netlist)
    missing = sorted(DRIVEN - set(inputs))
    if missing:
        fail(f"hdr_engine in {netlist} has no input {' '.join(missing)}")
    check_instances(chains, cells)

    # Cell models
    models = args.work / "models"
    run([sys.executable, str(HERE / "cell_models.py"), str(models)],
        args.work / "models.log", args.timeout, "cell models")

    # Functional inputs held low
    with open(args.work / "tied_inputs.svh", "w") as out:
        for name in inputs:
            if name not in DRIVEN:
                out.write(f"    .{name} ('0),\n")

    # Patterns
    streams, segments = patterns(chains, args.seed)
    cycles = write_stimulus(args.work / "stimulus.hex", streams)

    # Verilator build
    binary = args.work / "obj/Vscan_shift_tb"
    if binary.exists():
        binary.unlink()
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
               "--top-module", "scan_shift_tb", "--Mdir", str(args.work / "obj"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "-fno-dfg", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--output-split", "20000",
               "-I" + str(args.work),
               str(models / "liberty_cells.v"), str(models / "clock_gates.v"),
               str(models / "physical_cells.v"), *map(str, MACRO_MODELS),
               str(netlist), str(HERE / "scan_shift_tb.sv")]
    run(command, args.work / "verilator.log", args.timeout, "verilator")
    if not binary.is_file():
        fail(f"verilator built no {binary}")

    # Simulation
    response = args.work / "response.hex"
    if response.exists():
        response.unlink()
    run([str(binary), f"+stimulus={args.work / 'stimulus.hex'}", f"+response={response}",
         f"+cycles={cycles}"], args.work / "simulation.log", args.timeout, "simulation")
    if not response.is_file():
        fail(f"the simulation wrote no {response}")

    # Result
    failures = compare(chains, streams, segments, read_response(response, cycles))
    print(f"{cycles} shift cycles, {time.time() - begin:.0f} s in all")
    if failures:
        fail(f"chain {' '.join(map(str, failures))} did not shift as listed in {args.chains}")
    print("SCAN PASS")


if __name__ == "__main__":
    main()
