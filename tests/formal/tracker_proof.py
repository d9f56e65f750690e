#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from mutant_proofs import CheckFailed, read_flops, run_logged, split_module, substitute  # noqa: E402

FORMAL = Path(__file__).resolve().parent
TOP = "tracker_miter"
SBY = FORMAL / "tracker_proof.sby"
MODULES = ["phase_align", "unwrap_tracker", "delay_line", "clock_gate"]
SIDES = ["c0", "d0"]

# BAD COPY
# The revised tracker with the low carry left out of the kept slope sum, which only bins with k above 0 show.
BAD_CHANGE = (
    "unwrap_tracker.sv",
    "    assign track_kept = kept_sum + {kept_carry[14:0], low_carry};\n",
    "    assign track_kept = kept_sum + {kept_carry[14:0], 1'b0};\n",
)
BAD_LABEL = "the kept slope sum without the low carry"


# SOURCES
# Each revision's modules are copied under names of their own, so that both stand in one design.
def copy_revision(source, folder, suffix, change):
    folder.mkdir(parents=True)
    pattern = re.compile(r"\b(" + "|".join(MODULES) + r")\b")
    for name in MODULES:
        path = source / "rtl" / f"{name}.sv"
        if not path.is_file():
            raise CheckFailed(f"{path} is missing")
        (folder / f"{name}.sv").write_text(pattern.sub(rf"\1_{suffix}", path.read_text()))
    if change:
        name, old, new = change
        substitute(folder / name, old, new)


# REGISTER PAIRS
# Both revisions start from one arbitrary state: every register of D0 equals its twin in C0 at step 0, and every
# pair is asserted equal at every step. Registers are paired by name, and a register without a twin fails the check,
# since the tracker must keep C0's state encoding.
def pair_registers(raw, model):
    lines = raw.read_text().splitlines(keepends=True)
    start, end = split_module(lines, TOP)
    body = lines[start:end]
    wires = {line.split()[-1] for line in body if line.startswith("  wire ")}
    flops = read_flops(body)

    reference = [flop for flop in flops if re.search(r"\\c0_", flop["q"])]
    revised = {flop["q"] for flop in flops if re.search(r"\\d0_", flop["q"])}
    if not reference or len(reference) + len(revised) != len(flops):
        raise CheckFailed(f"{raw}: {len(reference)} registers in C0 and {len(revised)} in D0 of {len(flops)}")

    added = [
        "  wire $pair$init\n",
        "  cell $initstate $pair$initstate\n",
        "    connect \\Y $pair$init\n",
        "  end\n",
    ]
    counts = {"tracker": 0, "align": 0}
    names = {}
    for index, flop in enumerate(reference):
        twin = re.sub(r"\\c0_", r"\\d0_", flop["q"])
        parts = re.findall(r"[\\$]\S+", twin)
        if twin not in revised or flop["width"] is None or any(part not in wires for part in parts):
            raise CheckFailed(f"{raw}: register {flop['q']} has no twin in D0")
        revised.discard(twin)
        counts["tracker" if "_tracker." in flop["q"] else "align"] += 1
        names[f"pair_assert{index}"] = re.sub(r"\\c0_", "", flop["q"])
        added += [
            f"  wire $pair$same{index}\n",
            f"  cell $eq $pair$compare{index}\n",
            "    parameter \\A_SIGNED 0\n",
            f"    parameter \\A_WIDTH {flop['width']}\n",
            "    parameter \\B_SIGNED 0\n",
            f"    parameter \\B_WIDTH {flop['width']}\n",
            "    parameter \\Y_WIDTH 1\n",
            f"    connect \\A {flop['q']}\n",
            f"    connect \\B {twin}\n",
            f"    connect \\Y $pair$same{index}\n",
            "  end\n",
            f"  cell $assume $pair$assume{index}\n",
            f"    connect \\A $pair$same{index}\n",
            "    connect \\EN $pair$init\n",
            "  end\n",
            f"  cell $assert $pair$assert{index}\n",
            f"    connect \\A $pair$same{index}\n",
            "    connect \\EN 1'1\n",
            "  end\n",
        ]
    if revised:
        raise CheckFailed(f"{raw}: D0 registers without a twin in C0: {', '.join(sorted(revised))}")
    model.write_text("".join(lines[:end] + added + lines[end:]))
    return counts, names


# PROOF RUN
def run_proof(cores, reference, revised, bad, out, timeout):
    task = "bad" if bad else "proof"
    work = out / f"cores{cores}_{task}"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    copy_revision(reference, work / "c0", "c0", None)
    copy_revision(revised, work / "d0", "d0", BAD_CHANGE if bad else None)
    for name in (f"{TOP}.sv", "clock_gate_cell.sv"):
        shutil.copy(FORMAL / name, work / name)

    sources = " ".join(f"{side}/{name}.sv" for side in SIDES for name in MODULES)
    commands = (f"read_slang -G CORES={cores} --top {TOP} {TOP}.sv {sources} clock_gate_cell.sv; "
                "proc; flatten; opt_clean; write_rtlil model_raw.il")
    status = run_logged(["yosys", "-p", commands], work / "build.log", work, timeout)
    if status != 0:
        raise CheckFailed(f"CORES = {cores}: model build stopped with exit {status}, log in {work / 'build.log'}")
    counts, names = pair_registers(work / "model_raw.il", work / "model.il")

    started = time.monotonic()
    status = run_logged(["env", f"TRACKER_MODEL={work / 'model.il'}", "sby", "-f", "-d", str(work / "sby"),
                         str(SBY), task], work / "sby.log", work, timeout)
    seconds = time.monotonic() - started

    log = (work / "sby.log").read_text()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    if len(done) != 1:
        raise CheckFailed(f"CORES = {cores} {task}: no single DONE line (sby exit {status}), log in {work / 'sby.log'}")
    verdict = done[0][0]
    where = f"{seconds:.0f} s, log in {work / 'sby.log'}"
    pairs = f"{counts['tracker']} tracker and {counts['align']} alignment register pairs"

    if not bad:
        if verdict != "PASS" or status != 0 or "successful proof by k-induction" not in log:
            raise CheckFailed(f"CORES = {cores}: {verdict} (sby exit {status}), {where}")
        return f"CORES = {cores}: PASS, {pairs} equal at every step, by k-induction, {where}"

    failed = re.findall(r"failed assertion \S+?(pair_assert\d+) at\s+step (\d+)", log)
    if verdict != "FAIL" or not failed:
        raise CheckFailed(f"CORES = {cores} bad run ({BAD_LABEL}): {verdict}, no counterexample, {where}")
    assertion, step = failed[0]
    return (f"CORES = {cores} bad run ({BAD_LABEL}): FAIL as required, counterexample at step {step}, "
            f"{names[assertion]} differs, {where}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", type=Path, required=True, help="C0 source copy")
    parser.add_argument("--revised", type=Path, required=True, help="D0 source copy")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--bad", action="store_true", help="change one term of D0 and require a counterexample")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    parser.add_argument("--cores", type=int, nargs="+", default=[1, 2])
    arguments = parser.parse_args()

    missing = [tool for tool in ("yosys", "sby", "yosys-smtbmc", "yices-smt2") if not shutil.which(tool)]
    if missing:
        print(f"TRACKER PROOF FAIL: not installed: {', '.join(missing)}")
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    failures = 0
    for cores in arguments.cores:
        try:
            print(run_proof(cores, arguments.reference.resolve(), arguments.revised.resolve(), arguments.bad,
                            arguments.out.resolve(), arguments.timeout), flush=True)
        except CheckFailed as error:
            print(f"FAIL {error}", flush=True)
            failures += 1

    mode = "TRACKER BAD RUNS" if arguments.bad else "TRACKER PROOF"
    print(f"{mode} {'FAIL' if failures else 'PASS'}: {len(arguments.cores) - failures} of {len(arguments.cores)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
