#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FORMAL = ROOT / "tests" / "formal"
RTL = ROOT / "rtl"
STEPS_PER_CYCLE = 2
FLOP_TYPES = {
    "$ff", "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$anyinit", "$dlatch", "$adlatch",
}

# MUTANTS
# Each change is the mutant of the sign-off run as its mutated netlist has it. The shorter hold of mutant 91's
# bad run goes into both copies, because the ingress is not what the mutant changes.
MUTANTS = {
    "91": {
        "unit": "settings_unit.ys",
        "sources": ["settings_sender.sv", "ingress.sv", "skid_buffer.sv", "clock_gate.sv"],
        "harness": ["settings_miter.sv", "clock_gate_cell.sv"],
        "mutation": (
            "settings_sender.sv",
            "        end else if (!cfg_rst_core_n) begin\n"
            "            done           <= 1'b0;\n"
            "            item           <= 3'd0;\n"
            "            set_valid      <= 1'b0;\n"
            "            settings_stale <= 1'b1;\n",
            "        end else if (!cfg_rst_core_n) begin\n"
            "            done           <= 1'b0;\n"
            "            item           <= 3'd0;\n"
            "            set_valid      <= 1'b0;\n"
            "            settings_stale <= 1'b0;\n",
        ),
        "bad": "ingress holds for one cycle after settings_stale instead of two",
        "bad_change": (
            "ingress.sv",
            "    localparam logic [2:0] SETTLE_CYCLES = 3'd2;\n",
            "    localparam logic [2:0] SETTLE_CYCLES = 3'd1;\n",
        ),
        "bad_defines": [],
        "may_differ": r"\.(settings_stale|settle)$",
    },
}


class CheckFailed(Exception):
    pass


def substitute(path, old, new):
    text = path.read_text()
    found = text.count(old)
    if found != 1:
        raise CheckFailed(f"{path}: the text to change is found {found} times, not once:\n{old}")
    path.write_text(text.replace(old, new))


def prepare_sources(work, mutant, bad, rtl=RTL):
    for side in ("original", "mutant"):
        folder = work / side
        folder.mkdir(parents=True)
        for name in mutant["sources"]:
            shutil.copy(rtl / name, folder / name)
        if bad and mutant["bad_change"]:
            name, old, new = mutant["bad_change"]
            substitute(folder / name, old, new)

    name, old, new = mutant["mutation"]
    substitute(work / "mutant" / name, old, new)

    for name in mutant["harness"] + [mutant["unit"]]:
        shutil.copy(FORMAL / name, work / name)


# A time-out stops the whole process group, solvers included
def run_logged(command, log, cwd, timeout):
    with open(log, "w") as stream:
        process = subprocess.Popen(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckFailed(f"{log.stem} ran past {timeout} s, log in {log}")


# REGISTER PAIRS
# Both copies start from one arbitrary state: every register of the mutant equals its twin in the original at
# step 0. In the proof every pair is also asserted equal at every step, except the registers that the mutant
# may change, so that k-induction has an invariant to work from. Registers are paired by name, and a register
# without a twin fails the check.
def split_module(lines, top):
    start = lines.index(f"module \\{top}\n")
    end = start + lines[start:].index("end\n")
    return start, end


def read_flops(lines):
    flops = []
    cell = None
    for line in lines:
        words = line.split()
        if line.startswith("  cell "):
            cell = {"type": words[1], "width": None, "q": None}
        elif cell is not None and line.startswith("    parameter \\WIDTH "):
            cell["width"] = int(words[2])
        elif cell is not None and line.startswith("    connect \\Q "):
            cell["q"] = line[len("    connect \\Q "):].strip()
        elif line == "  end\n" and cell is not None:
            if cell["type"] in FLOP_TYPES:
                flops.append(cell)
            cell = None
    return flops


def pair_registers(raw, model, top, may_differ, assert_pairs):
    lines = raw.read_text().splitlines(keepends=True)
    start, end = split_module(lines, top)
    body = lines[start:end]
    wires = {line.split()[-1] for line in body if line.startswith("  wire ")}
    flops = read_flops(body)

    original = [flop for flop in flops if re.search(r"\\original[._]", flop["q"])]
    mutant = {flop["q"] for flop in flops if re.search(r"\\mutant[._]", flop["q"])}
    if not original or len(original) != len(mutant):
        raise CheckFailed(f"{raw}: {len(original)} registers in the original and {len(mutant)} in the mutant")

    differing = [flop["q"] for flop in original if re.search(may_differ, flop["q"])]
    if not differing:
        raise CheckFailed(f"{raw}: no register matches {may_differ}, the registers that the mutant changes")

    added = [
        "  wire $equal_start$init\n",
        "  cell $initstate $equal_start$initstate\n",
        "    connect \\Y $equal_start$init\n",
        "  end\n",
    ]
    for index, flop in enumerate(original):
        twin = re.sub(r"\\original(?=[._])", r"\\mutant", flop["q"])
        names = re.findall(r"[\\$]\S+", twin)
        if twin not in mutant or flop["width"] is None or any(name not in wires for name in names):
            raise CheckFailed(f"{raw}: register {flop['q']} has no twin in the mutant")
        added += [
            f"  wire $equal_start$same{index}\n",
            f"  cell $eq $equal_start$compare{index}\n",
            "    parameter \\A_SIGNED 0\n",
            f"    parameter \\A_WIDTH {flop['width']}\n",
            "    parameter \\B_SIGNED 0\n",
            f"    parameter \\B_WIDTH {flop['width']}\n",
            "    parameter \\Y_WIDTH 1\n",
            f"    connect \\A {flop['q']}\n",
            f"    connect \\B {twin}\n",
            f"    connect \\Y $equal_start$same{index}\n",
            "  end\n",
            f"  cell $assume $equal_start$assume{index}\n",
            f"    connect \\A $equal_start$same{index}\n",
            "    connect \\EN $equal_start$init\n",
            "  end\n",
        ]
        if assert_pairs and flop["q"] not in differing:
            added += [
                f"  cell $assert $equal_start$assert{index}\n",
                f"    connect \\A $equal_start$same{index}\n",
                "    connect \\EN 1'1\n",
                "  end\n",
            ]
    model.write_text("".join(lines[:end] + added + lines[end:]))
    return len(original), differing


# PROOF RUN
def sby_setting(sby, task, name):
    for line in sby.read_text().splitlines():
        if line.startswith(f"{task}: {name} ") or line.startswith(f"{name} "):
            return line.split()[-1]
    raise CheckFailed(f"{sby}: no {name} for the {task} task")


def run_mutant(number, bad, out, timeout, mutant=None, rtl=RTL):
    mutant = mutant or MUTANTS[number]
    task = "bad" if bad else "proof"
    sby = FORMAL / mutant.get("sby", f"mutant_{number}.sby")
    top = sby_setting(sby, task, "prep -top")
    depth = sby_setting(sby, task, "depth")
    work = out / f"mutant_{number}_{task}"
    if work.exists():
        shutil.rmtree(work)
    prepare_sources(work, mutant, bad, rtl)

    # The copies are built first, since building them clears the defines
    defines = mutant.get("defines", []) + (mutant["bad_defines"] if bad else [])
    commands = f"script {mutant['unit']} :miter; "
    commands += "".join(f"verilog_defines -D{define}; " for define in defines)
    commands += f"script {mutant['unit']} miter:; write_rtlil model_raw.il"
    status = run_logged(["yosys", "-p", commands], work / "build.log", work, timeout)
    if status != 0:
        raise CheckFailed(f"mutant {number}: model build stopped with exit {status}, log in {work / 'build.log'}")
    pairs, differing = pair_registers(work / "model_raw.il", work / "model.il", top, mutant["may_differ"], not bad)

    started = time.monotonic()
    status = run_logged(
        ["env", f"MUTANT_MODEL={work / 'model.il'}", "sby", "-f", "-d", str(work / "sby"), str(sby), task],
        work / "sby.log", ROOT, timeout)
    seconds = time.monotonic() - started

    log = (work / "sby.log").read_text()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    if len(done) != 1:
        raise CheckFailed(f"mutant {number} {task}: no single DONE line (sby exit {status}), log in {work / 'sby.log'}")
    verdict = done[0][0]
    where = f"{seconds:.0f} s, log in {work / 'sby.log'}"

    if not bad:
        if verdict != "PASS" or status != 0 or "successful proof by k-induction" not in log:
            raise CheckFailed(f"mutant {number}: {verdict} (sby exit {status}) at depth {depth}, {where}")
        free = ", ".join(name.split(".")[-1] for name in differing)
        return (f"mutant {number}: PASS, outputs and {pairs - len(differing)} of {pairs} register pairs equal "
                f"({free} free), k-induction at depth {depth} steps, {where}")

    failed = re.findall(r"failed assertion (\S+)(?: at (\S+))? step (\d+)", log)
    if verdict != "FAIL" or len(failed) != 1:
        raise CheckFailed(f"mutant {number} bad run ({mutant['bad']}): {verdict}, no single counterexample, {where}")
    name, place, step = failed[0]
    cycles = int(step) / STEPS_PER_CYCLE
    return (f"mutant {number} bad run ({mutant['bad']}): FAIL as required, counterexample at step {step} "
            f"({cycles:g} clk cycles), assertion {place or name}, {where}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true", help="weaken each proof and require a counterexample")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "paarl_se" / "mutant_proofs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    parser.add_argument("mutants", nargs="*", default=sorted(MUTANTS))
    arguments = parser.parse_args()

    missing = [tool for tool in ("yosys", "sby", "yosys-smtbmc", "yices-smt2") if not shutil.which(tool)]
    if missing:
        print(f"MUTANT PROOFS FAIL: not installed: {', '.join(missing)}")
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    failures = 0
    for number in arguments.mutants:
        try:
            if number not in MUTANTS:
                raise CheckFailed(f"mutant {number}: no proof set up")
            print(run_mutant(number, arguments.bad, arguments.out.resolve(), arguments.timeout), flush=True)
        except CheckFailed as error:
            print(f"FAIL {error}", flush=True)
            failures += 1

    mode = "BAD RUNS" if arguments.bad else "MUTANT PROOFS"
    print(f"{mode} {'FAIL' if failures else 'PASS'}: {len(arguments.mutants) - failures} of {len(arguments.mutants)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
