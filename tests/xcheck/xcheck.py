#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BENCH = os.path.join(HERE, "xcheck_tb.sv")
CLOCK_GATE = os.path.join(HERE, "ICGx1_ASAP7_75t_L.v")
SIGNAL_LIST = os.path.join(HERE, "signals.txt")
TIMESCALE = "`timescale 1ns / 1ps\n"
SHOWN = 12

# The fault build drops the reset of vout_valid. The bench holds vout_ready low,
# so the flop keeps the unknown it starts with.
FAULT_FILE = "vrt_fill_stage.sv"
FAULT_LINE = "vout_valid <= 1'b0;"
FAULT_SIGNAL = "vout_valid"


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"xcheck: {command[0]} failed, see {log}")


def macro_model(work):
    kit_model = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "fakeram_256x64.v")
    with open(kit_model) as stream:
        text = stream.read()
    # Icarus rejects the edge-sensitive path in the specify block, which this
    # zero-delay run does not need.
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.DOTALL)

    # The model ORs a write into the old word, so a word that starts unknown
    # would stay unknown whatever is written. A write replaces the word here.
    text, writes = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
    if writes != 1:
        sys.exit(f"xcheck: {kit_model} has {writes} OR writes, not one")
    model = os.path.join(work, "fakeram_256x64.v")
    with open(model, "w") as stream:
        stream.write(TIMESCALE + text)
    return model


def fault_copy(rtl_files, work):
    folder = os.path.join(work, "fault_rtl")
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(ROOT, "rtl", FAULT_FILE)
    with open(source) as stream:
        lines = stream.readlines()
    kept = [line for line in lines if line.strip() != FAULT_LINE]
    if len(lines) - len(kept) != 1:
        sys.exit(f"xcheck: {source} has {len(lines) - len(kept)} lines '{FAULT_LINE}', not one")
    copy = os.path.join(folder, FAULT_FILE)
    with open(copy, "w") as stream:
        stream.writelines(kept)
    return [copy if os.path.basename(name) == FAULT_FILE else name for name in rtl_files]


def read_patterns():
    patterns = []
    with open(SIGNAL_LIST) as stream:
        for line in stream:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 2 or fields[0] not in ("core", "fabric"):
                sys.exit(f"xcheck: {SIGNAL_LIST}: cannot read '{line.strip()}'")
            patterns.append((fields[0], fields[1]))
    return patterns


def signal_include(netlist, folder):
    with open(netlist) as stream:
        text = stream.read()
    names = re.findall(r"^\s*(?:reg|wire)\s+(?:\[[^\]]*\]\s+)?\\?(\S+)\s*;", text, re.MULTILINE)

    # a * in the list stands for any text, such as a generate index
    chosen = {}
    for domain, pattern in read_patterns():
        expression = "".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", pattern))
        matches = [name for name in names if re.fullmatch(expression, name)]
        if not matches:
            sys.exit(f"xcheck: no signal of the elaborated design matches {pattern}")
        for name in matches:
            chosen.setdefault(name, domain)

    count = len(chosen)
    core = "".join("1" if chosen[name] == "core" else "0" for name in reversed(list(chosen)))
    fabric = "".join("1" if chosen[name] == "fabric" else "0" for name in reversed(list(chosen)))
    outputs = "".join("0" if "." in name else "1" for name in reversed(list(chosen)))
    lines = [
        f"localparam int SIGNALS = {count};",
        f"localparam logic [SIGNALS-1:0] CORE_SIGNALS = {count}'b{core};",
        f"localparam logic [SIGNALS-1:0] FABRIC_SIGNALS = {count}'b{fabric};",
        f"localparam logic [SIGNALS-1:0] OUTPUT_SIGNALS = {count}'b{outputs};",
        "wire [SIGNALS-1:0] unknown;",
    ]
    for index, name in enumerate(chosen):
        reference = f"dut.{name}" if re.fullmatch(r"[A-Za-z_]\w*", name) else f"dut.\\{name} "
        lines.append(f"assign unknown[{index}] = (^{reference}) === 1'bx;")
    lines.append("function automatic string signal_name(input int index);")
    lines.append("  case (index)")
    for index, name in enumerate(chosen):
        lines.append(f"    {index}: signal_name = \"{name}\";")
    lines.append("    default: signal_name = \"\";")
    lines.append("  endcase")
    lines.append("endfunction")
    with open(os.path.join(folder, "signals.svh"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return count


def simulate(name, rtl_files, work, macro):
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)

    # Icarus 13 cannot select part of a variable element of a multi-dimensional
    # packed array, which the RTL does, so Yosys elaborates the RTL with the
    # synthesis front end and Icarus simulates the result. A multiplexer with an
    # unknown select then gives an unknown wherever its inputs differ. Icarus
    # has no model of the bitwise multiplexer cell, which bwmuxmap turns into gates.
    netlist = os.path.join(folder, "vrt.v")
    script = (f"read_verilog -lib {CLOCK_GATE} {macro}; "
              f"read_slang --threads 1 --top vrt {' '.join(rtl_files)}; "
              "hierarchy -check -top vrt; proc; bwmuxmap; "
              f"write_verilog -noattr {netlist}.part")
    run(["yosys", "-p", script], os.path.join(folder, "yosys.log"))
    with open(netlist + ".part") as stream:
        text = stream.read()
    with open(netlist, "w") as stream:
        stream.write(TIMESCALE + text)
    os.remove(netlist + ".part")
    count = signal_include(netlist, folder)

    simulation = os.path.join(folder, "xcheck.vvp")
    run(["iverilog", "-g2012", "-o", simulation, "-s", "xcheck_tb", "-I", folder,
         BENCH, netlist, CLOCK_GATE, macro], os.path.join(folder, "compile.log"))
    log = os.path.join(folder, "simulation.log")
    result = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True)
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    closing = re.search(r"^xcheck: (\d+) passed, (\d+) failed$", result.stdout, re.MULTILINE)
    if result.returncode != 0 or not closing:
        sys.exit(f"xcheck: the {name} simulation did not finish, see {log}")
    report = [line for line in result.stdout.splitlines() if line.startswith("xcheck:") and line != closing.group(0)]
    return int(closing.group(1)), int(closing.group(2)), report, count, log


def summary(report, log):
    # the first unknowns show the cause, and the full lists stay in the log
    firsts = [line for line in report if " unknown at " in line]
    lines = firsts[:SHOWN]
    if len(firsts) > SHOWN:
        lines.append(f"xcheck: {len(firsts) - SHOWN} more first unknowns in {log}")
    for line in report:
        if " unknown at " in line:
            continue
        head, _, names = line.partition("FAIL, unknown: ")
        names = names.split()
        if len(names) > SHOWN:
            line = f"{head}FAIL, unknown: {' '.join(names[:SHOWN])} and {len(names) - SHOWN} more"
        lines.append(line)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of vrt in Icarus")
    parser.add_argument("--work", default="build/xcheck")
    args = parser.parse_args()
    if "FLOW_HOME" not in os.environ:
        sys.exit("xcheck: FLOW_HOME is not set")
    os.makedirs(args.work, exist_ok=True)

    rtl_files = sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
    if not rtl_files:
        sys.exit("xcheck: no RTL under rtl/")
    macro = macro_model(args.work)

    passed, failed, report, count, log = simulate("clean", rtl_files, args.work, macro)
    print(f"xcheck: clean build, {count} signals")
    print(summary(report, log))

    # the fault must show up as an unknown that the clean build does not have, or
    # has only later
    _, _, fault_report, _, fault_log = simulate("fault", fault_copy(rtl_files, args.work), args.work, macro)
    added = [line for line in fault_report if line not in report]
    print(f"xcheck: fault build, {FAULT_FILE} without the reset of {FAULT_SIGNAL}")
    print(summary(added, fault_log))
    if any(f": {FAULT_SIGNAL} unknown at " in line for line in added):
        print(f"xcheck: fault build: {FAULT_SIGNAL} unknown, as expected")
        passed += 1
    else:
        print(f"xcheck: fault build: {FAULT_SIGNAL} not reported unknown, see {fault_log}")
        failed += 1

    print(f"xcheck: {passed} passed, {failed} failed")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
