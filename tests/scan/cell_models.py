#!/usr/bin/env python3
# ==========================================================================
# cell_models.py     Simulation models of the ASAP7 standard cells
# ==========================================================================

import argparse
import pathlib
import re
import subprocess
import sys

PLATFORM = pathlib.Path("/opt/orfs/flow/platforms/asap7")
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
LIBRARIES = ["AO_{vt}_TT_nldm_211120.lib.gz",
             "INVBUF_{vt}_TT_nldm_220122.lib.gz",
             "OA_{vt}_TT_nldm_211120.lib.gz",
             "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
             "SEQ_{vt}_TT_nldm_220123.lib"]
GATE_MODEL = "ICGx1_ASAP7_75t_R"


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def liberty_cells(path):
    opener = ["zcat", "-f", str(path)]
    text = subprocess.run(opener, capture_output=True, text=True, check=True).stdout
    return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", text, re.M)


def physical_cells(lef):
    # Macros whose pins are all supplies: taps, fillers, decaps
    cells = []
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", lef.read_text(), re.M | re.S):
        pins = re.findall(r"^\s*PIN\s", body, re.M)
        supplies = re.findall(r"^\s*USE\s+(POWER|GROUND)\b", body, re.M)
        if len(pins) == len(supplies):
            cells.append(name)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Behavioural models from the Liberty functions
    libraries = [PLATFORM / "lib/NLDM" / ("asap7sc7p5t_" + name.format(vt=vt))
                 for vt in VT_TAGS for name in LIBRARIES]
    missing = [str(path) for path in libraries if not path.is_file()]
    if missing:
        fail("missing Liberty files " + " ".join(missing))
    liberty = args.out / "liberty_cells.v"
    commands = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    commands.append(f"write_verilog -noattr {liberty}")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not liberty.is_file():
        fail("yosys could not read the Liberty files\n" + result.stdout + result.stderr)
    modelled = set(re.findall(r"^module\s+(\w+)", liberty.read_text(), re.M))

    # Clock gates
    # The Liberty clock gates carry a state table that read_liberty skips, so
    # every drive and Vt of ICG is mapped onto the project's model.
    listed = set()
    for path in libraries:
        listed.update(liberty_cells(path))
    gates = sorted(name for name in listed if name.startswith("ICG") and name != GATE_MODEL)
    with open(args.out / "clock_gates.v", "w") as out:
        for name in gates:
            out.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                      f"  {GATE_MODEL} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                      "endmodule\n")

    # Physical-only cells
    physical = []
    for tag in VT_TAGS.values():
        lef = PLATFORM / f"lef/asap7sc7p5t_28_{tag}_1x_220121a.lef"
        if not lef.is_file():
            fail(f"missing cell LEF {lef}")
        physical += [name for name in physical_cells(lef) if name not in modelled]
    with open(args.out / "physical_cells.v", "w") as out:
        for name in sorted(set(physical)):
            out.write(f"module {name} ();\nendmodule\n")

    unmodelled = sorted(listed - modelled - set(gates) - {GATE_MODEL})
    print(f"{len(modelled)} Liberty models, {len(gates) + 1} clock gates, "
          f"{len(set(physical))} physical cells")
    if unmodelled:
        print("no model for " + " ".join(unmodelled))


if __name__ == "__main__":
    main()
