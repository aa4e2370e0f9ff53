#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 16

# The kit's clock gate has no function that Yosys reads from Liberty, so its model is written
# here: a latch open while CLK is low, and an AND.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"scan_shift: {command[0]} failed, see {log}")


def cell_models(work):
    models = os.path.join(work, "cells.v")
    if os.path.exists(models):
        return models
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libs = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            libs += sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")))
    if len(libs) != 15:
        sys.exit(f"scan_shift: expected 15 Liberty files in {lib_dir}, found {len(libs)}")
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libs)
    script += f"write_verilog -noattr {models}.part"
    run(["yosys", "-q", "-p", script], os.path.join(work, "yosys.log"))
    os.rename(models + ".part", models)
    return models


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of the stitched netlist")
    parser.add_argument("--netlist", required=True, help="stitched netlist written from the database")
    parser.add_argument("--chains", default="build/vrt/scan_chains.json")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    with open(args.chains) as stream:
        chains = json.load(stream)["chains"]
    if len(chains) != CHAINS:
        sys.exit(f"scan_shift: {args.chains} has {len(chains)} chains, not {CHAINS}")
    lines = []
    for index, chain in enumerate(chains):
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            sys.exit(f"scan_shift: chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        lines.append(f"length[{index}] = {len(chain['flops'])};")
        lines.append(f"inverting[{index}] = {int(chain['inverting'])};")
    with open(os.path.join(args.work, "chains.svh"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # models for every cell that the netlist uses
    with open(args.netlist) as stream:
        netlist = stream.read()
    used = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", netlist, re.MULTILINE)) - {"module"}
    models = cell_models(args.work)
    with open(models) as stream:
        defined = set(re.findall(r"^module\s+(\w+)", stream.read(), re.MULTILINE))
    gates = os.path.join(args.work, "clock_gates.v")
    with open(gates, "w") as stream:
        for name in sorted(used):
            if name.startswith("ICG"):
                stream.write(CLOCK_GATE.format(name=name))
    # Icarus rejects the edge-sensitive path in the macro model's specify block, which this
    # zero-delay run does not need.
    with open(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "fakeram_256x64.v")) as stream:
        macro_text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", stream.read(), flags=re.DOTALL)
    macro = os.path.join(args.work, "fakeram_256x64.v")
    with open(macro, "w") as stream:
        stream.write(macro_text)
    missing = sorted(name for name in used
                     if name not in defined and not name.startswith("ICG")
                     and name not in ("fakeram_256x64", "vrt"))
    physical = [name for name in missing if re.match(r"(TAPCELL|FILLER|DECAP)", name)]
    if len(missing) != len(physical):
        sys.exit(f"scan_shift: no model for {sorted(set(missing) - set(physical))}")
    empty = os.path.join(args.work, "physical_cells.v")
    with open(empty, "w") as stream:
        for name in physical:
            stream.write(f"module {name} ();\nendmodule\n")

    simulation = os.path.join(args.work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", "-I", args.work,
         os.path.join(HERE, "scan_shift_tb.sv"), args.netlist, models, gates, empty, macro],
        os.path.join(args.work, "compile.log"))
    log = os.path.join(args.work, "simulation.log")
    result = subprocess.run(["vvp", "-n", simulation, f"+seed={args.seed}"], capture_output=True, text=True)
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    report = [line for line in result.stdout.splitlines() if line.startswith("scan_shift:")]
    print("\n".join(report))
    closing = re.search(r"^scan_shift: (\d+) passed, (\d+) failed$", result.stdout, re.MULTILINE)
    if result.returncode != 0 or not closing or int(closing.group(2)) != 0 or int(closing.group(1)) != CHAINS:
        sys.exit(f"scan_shift: FAIL, see {log}")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
