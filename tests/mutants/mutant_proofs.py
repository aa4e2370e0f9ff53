#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
RTL = os.path.join(ROOT, "rtl")
CLOCK_GATE = os.path.join(ROOT, "tests", "xcheck", "ICGx1_ASAP7_75t_L.v")
TOOLS = ["yosys", "sby", "yosys-abc", "yosys-smtbmc", "yices-smt2"]


def fail(message):
    print(f"mutant proofs: ERROR {message}")
    sys.exit(1)


def macro_model():
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit's macro model is not found")
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM", "fakeram_256x64.lib")


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        fail(f"{where}: expected exactly one '{old}'")
    return text.replace(old, new)


def rename_module(text, name, where):
    return replace_once(text, f"module {name} ", f"module {name}_mutant ", where)


# mutations
# each returns the changed text of its file

def free_pick_stuck(text):
    # the mutant reads entry 0 as used only in the first scan of first_entry, and only for
    # free_pick, so the changed scan goes into a copy of the function that free_pick calls
    where = "vrt_projection_lane.sv"
    start = text.index("  function automatic logic [TAG_BITS:0] first_entry(")
    end = text.index("endfunction", start) + len("endfunction")
    copy = text[start:end].replace("first_entry(", "first_free_entry(", 1)
    copy = replace_once(copy, "if (request[position]) begin",
                        "if (request[position] && position != 0) begin", where)
    text = text[:end] + "\n\n" + copy + text[end:]
    return replace_once(text, "assign free_pick = first_entry(~entry_used, '0);",
                        "assign free_pick = first_free_entry(~entry_used, '0);", where)


def status_count_bit(bit):
    def mutate(text):
        where = "vrt_config.sv"
        count = "{~status_count[1], status_count[0]}" if bit == 1 else "{status_count[1], ~status_count[0]}"
        text = replace_once(text, "status_count <= status_copied ? status_count + 2'd1 : 2'd0;",
                            f"status_count <= status_copied ? {count} + 2'd1 : 2'd0;", where)
        return rename_module(text, "vrt_config", where)
    return mutate


def lane_busy_without_table(text):
    return replace_once(text, "route_valid || (|entry_used)", "route_valid", "vrt_projection_lane.sv")


def retire_keeps_entry(text):
    return replace_once(text, "entry_used[queue][entry] <= retire_nack;", "entry_used[queue][entry] <= 1'b1;",
                        "vrt_lookup_crossbar.sv")


def bank_ignores_write(text):
    return replace_once(text, "assign lookup_ready = ~write_valid;", "assign lookup_ready = 1'b1;",
                        "vrt_window_bank.sv")


# cases
# A mutant either replaces its file or is read beside it for a miter of the two units.
LANE_FILES = ["vrt_projection_lane.sv", "vrt_clock_gate.sv"]
CROSSBAR_FILES = ["vrt_lookup_crossbar.sv", "vrt_clock_gate.sv"]
WINDOW_FILES = ["vrt_window_bank.sv", "vrt_sram.sv", "vrt_clock_gate.sv"]
CONFIG_FILES = ["vrt_config.sv", "vrt_clock_gate.sv", "vrt_sync.sv"]

CASES = {
    "lane-hold": dict(
        rtl=LANE_FILES, extra=["lane_hold.sv"], top="vrt_projection_lane", mode="prove", engine="smtbmc yices",
        depth=8, expect="PASS"),
    "lane-hold-free-pick": dict(
        rtl=LANE_FILES, extra=["lane_hold.sv"], top="vrt_projection_lane", mode="bmc", engine="smtbmc yices",
        depth=40, mutate=("vrt_projection_lane.sv", free_pick_stuck, "replace"), expect="FAIL"),
    # The crossbar's busy need not cover its input registers and queues, because a lookup held
    # there keeps a table entry of its lane in use. lane-table and crossbar-hold assume each
    # other's rules at the lookup ports. That circle is sound because each rule reads only
    # registers and holds on an idle port.
    "lane-table": dict(
        rtl=LANE_FILES, extra=["lookup_outstanding.sv", "lane_table.sv"], top="vrt_projection_lane",
        mode="prove", engine="smtbmc yices", depth=4, expect="PASS"),
    "crossbar-hold": dict(
        rtl=CROSSBAR_FILES, extra=["lookup_outstanding.sv", "lookup_accepted.sv", "crossbar_hold.sv"],
        top="vrt_lookup_crossbar", options=["-G LANES=3"], mode="prove", engine="smtbmc yices", depth=2,
        expect="PASS"),
    "window-reply": dict(
        rtl=WINDOW_FILES, extra=["lookup_accepted.sv", "window_reply.sv"], top="vrt_window_bank",
        macro=True, script=["cutpoint -blackbox"], mode="prove", engine="abc pdr", expect="PASS"),
    "config-status-count": dict(
        rtl=CONFIG_FILES, top="vrt_config", mode="prove", engine="abc pdr",
        mutate=("vrt_config.sv", status_count_bit(1), "miter"), expect="PASS"),
}

# an observable mutant of the same unit, on which the equivalence must fail
BAD_CASES = {
    "config-status-count-bit-0": dict(
        CASES["config-status-count"], mutate=("vrt_config.sv", status_count_bit(0), "miter")),
    "lane-table-busy": dict(
        CASES["lane-table"], mode="bmc", depth=24,
        mutate=("vrt_projection_lane.sv", lane_busy_without_table, "replace")),
    "crossbar-hold-retire": dict(
        CASES["crossbar-hold"], mode="bmc", depth=24, engine="abc bmc3",
        mutate=("vrt_lookup_crossbar.sv", retire_keeps_entry, "replace")),
    "window-reply-ready": dict(
        CASES["window-reply"], mode="bmc", depth=12, engine="smtbmc yices",
        mutate=("vrt_window_bank.sv", bank_ignores_write, "replace")),
}


def write_sources(name, case, work):
    sources = [os.path.join(RTL, file) for file in case["rtl"]]
    sources += [os.path.join(HERE, file) for file in case.get("extra", [])]
    if "mutate" not in case:
        return sources, False
    file, mutate, use = case["mutate"]
    with open(os.path.join(RTL, file)) as stream:
        text = stream.read()
    mutant = os.path.join(work, file.replace(".sv", "_mutant.sv"))
    with open(mutant, "w") as stream:
        stream.write(mutate(text))
    if use == "replace":
        sources[sources.index(os.path.join(RTL, file))] = mutant
        return sources, False
    return sources + [mutant], True


def sby_text(case, sources, miter, timeout):
    lines = ["[options]", f"mode {case['mode']}", "multiclock on", f"timeout {timeout}"]
    if "depth" in case:
        lines.append(f"depth {case['depth']}")
    lines += ["", "[engines]", case["engine"], "", "[script]", f"read_verilog {CLOCK_GATE}"]
    if case.get("macro"):
        lines.append(f"read_liberty -lib {macro_model()}")
    top = case["top"]
    tops = f"--top {top} --top {top}_mutant" if miter else f"--top {top}"
    options = "".join(f" {option}" for option in case.get("options", []))
    lines.append(f"read_slang {' '.join(sources)} {tops}{options}")

    # every flop starts at 0, so that a flop without reset holds the same value in both copies
    lines += ["proc", "setundef -init -zero"]
    if miter:
        lines += [f"miter -equiv -flatten -make_assert {top} {top}_mutant miter", "hierarchy -top miter"]
    else:
        lines.append(f"prep -top {top}")
    lines += case.get("script", [])
    return "\n".join(lines) + "\n"


def run_case(name, case, work, timeout):
    case_work = os.path.join(work, name)
    shutil.rmtree(case_work, ignore_errors=True)
    os.makedirs(case_work)
    sources, miter = write_sources(name, case, case_work)
    config = os.path.join(case_work, "proof.sby")
    with open(config, "w") as stream:
        stream.write(sby_text(case, sources, miter, timeout))

    started = time.time()
    log = os.path.join(case_work, "proof.log")
    with open(log, "w") as stream:
        subprocess.run(["sby", "-f", config], cwd=case_work, stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.time() - started
    with open(log) as stream:
        text = stream.read()

    # the verdict is only the last DONE line; anything else is an error
    done = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    verdict = done[-1] if done else "no result line"
    step = re.search(r"failed assertion .* step (\d+)", text)
    if verdict == "PASS":
        detail = "proved"
    elif verdict == "FAIL" and step:
        detail = f"counterexample at step {step.group(1)}"
    else:
        print(f"mutant proofs: ERROR {name}: {verdict}, see {log}")
        return False
    good = verdict == case["expect"]
    print(f"mutant proofs: {'ok' if good else 'FAIL'} {name}: {verdict}, {detail}, "
          f"expected {case['expect']}, {seconds:.0f} s")
    return good


def main():
    parser = argparse.ArgumentParser(description="proofs about the mutants that the bench does not catch")
    parser.add_argument("--work", default="build/mutants")
    parser.add_argument("--bad", action="store_true", help="run the observable mutants, which must fail")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        fail(f"missing {', '.join(missing)}")
    cases = BAD_CASES if args.bad else CASES
    names = args.cases or list(cases)
    for name in names:
        if name not in cases:
            fail(f"no case {name}")

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    results = [run_case(name, cases[name], work, args.timeout) for name in names]
    if not all(results):
        print(f"mutant proofs: FAIL, {results.count(False)} of {len(results)} cases")
        sys.exit(1)
    print(f"mutant proofs: passed, {len(results)} cases")


if __name__ == "__main__":
    main()
