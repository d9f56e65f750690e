#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import shutil
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "c0_mutants"
sys.path.insert(0, str(ROOT / "tests" / "formal"))

import mutant_proofs as proofs
from mutant_proofs import CheckFailed, run_logged, substitute

# UNIT TESTS
# Each runs on the unchanged sources, where it must pass, and on a copy with the mutant of the sign-off run, where
# it must fail with its own failure line. The substitution gives the change as the mutated netlist has it.
TESTS = {
    "6": {
        "top": "baseline_bank_tb",
        "testbench": "baseline_bank_tb.sv",
        "sources": ["baseline_bank.sv", "sram_512x32.sv", "clock_gate.sv"],
        "mutation": (
            "baseline_bank.sv",
            "    clock_gate u_window_macro_gate (\n"
            "        .clk         (clk),\n",
            "    clock_gate u_window_macro_gate (\n"
            "        .clk         (~clk),\n",
        ),
        "change": "clk inverted at the window macro gate of the baseline bank",
        "passed": "BASELINE BANK PASS",
        "failed": "BASELINE BANK FAIL",
    },
    "30": {
        "top": "cordic_vector_tb",
        "testbench": "cordic_vector_tb.sv",
        "sources": ["cordic_vector.sv", "clock_gate.sv"],
        "mutation": (
            "cordic_vector.sv",
            "            if (up) begin\n"
            "                x_next = x[i] + (y[i] >>> i);\n",
            "            if (up) begin\n"
            "                x_next = (i == 12) ? x[i] - (y[i] >>> i) : x[i] + (y[i] >>> i);\n",
        ),
        "change": "x of iteration 12 always takes the step for y < 0",
        "passed": "CORDIC UNIT PASS",
        "failed": "CORDIC UNIT FAIL",
    },
}

# Mutant 94 is A0's mutant 92 on the C0 sender, which has a scan_en port for its new data clock gate
PROOFS = {
    "94": dict(proofs.MUTANTS["92"], defines=["SENDER_SCAN_EN"], sby="mutant_92.sby"),
}

# CORDIC VECTORS
# Inputs found with the model for which iteration 12's x step changes the outputs: the phase by one LSB, the
# magnitude by one or two, or both. The first magnitude case has the smallest input vector of four million random
# ones that changed.
CORDIC_FOUND = [
    (2566855, 3120571), (-3982118, -945667), (3740385, 2609118), (-2935437, 279401), (-1024455, -1870725),
    (99167, 4009784), (1047387, -726151),
]
CORDIC_RANDOM = 4000
FULL_SCALE = 1 << 22                     # the specification's bound on the window sums


def cordic_vectors(source, path):
    sys.path.insert(0, str(source / "model"))
    try:
        import paarl_model as model
    finally:
        sys.path.pop(0)

    corners = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (-1, -1), (-1, 1), (1, -1)]
    for x in (-FULL_SCALE, 0, FULL_SCALE):
        for y in (-FULL_SCALE, -1, 0, 1, FULL_SCALE):
            corners.append((x, y))
    generator = random.Random(30)
    drawn = [(generator.randint(-FULL_SCALE, FULL_SCALE), generator.randint(-FULL_SCALE, FULL_SCALE))
             for _ in range(CORDIC_RANDOM)]
    inputs = CORDIC_FOUND + corners + drawn

    angles, magnitudes = model.cordic([x for x, _ in inputs], [y for _, y in inputs])
    with open(path, "w") as stream:
        for (x, y), angle, magnitude in zip(inputs, angles, magnitudes):
            stream.write(f"{x & 0xFFFFFF:06x}{y & 0xFFFFFF:06x}{int(angle) & 0xFFFF:04x}{int(magnitude):06x}\n")
    return len(inputs)


def cordic_stages(source):
    text = (source / "rtl" / "lane_dsp.sv").read_text()
    found = re.findall(r"localparam int CORDIC_STAGES = (\d+);", text)
    if len(found) != 1:
        raise CheckFailed(f"{source / 'rtl' / 'lane_dsp.sv'}: CORDIC_STAGES is given {len(found)} times, not once")
    return int(found[0])


# SIMULATION RUN
def run_test(number, mutated, arguments):
    test = TESTS[number]
    side = "mutant" if mutated else "design"
    work = arguments.out / f"mutant_{number}_{side}"
    if work.exists():
        shutil.rmtree(work)
    (work / "rtl").mkdir(parents=True)

    for name in test["sources"]:
        shutil.copy(arguments.source / "rtl" / name, work / "rtl" / name)
    if mutated:
        name, old, new = test["mutation"]
        substitute(work / "rtl" / name, old, new)

    options = []
    if number == "30":
        try:
            count = cordic_vectors(arguments.source, work / "vectors.hex")
        except Exception as error:
            raise CheckFailed(f"mutant {number}: the model gave no vectors ({error!r})")
        options = [f"-DCORDIC_STAGES={cordic_stages(arguments.source)}", f"+vectors={work / 'vectors.hex'}",
                   f"+count={count}"]
        # A revision whose normalizer hands the fold its sign bits has the port that carries them
        if re.search(r"input\s+logic\s+\[1:0\]\s+in_negative", (work / "rtl" / "cordic_vector.sv").read_text()):
            options.append("-DCORDIC_SIGN_INPUT")

    command = shlex.split(arguments.simulator) + ["--top", test["top"]] + options
    command += [str(work / "rtl" / name) for name in test["sources"]]
    command += [str(HERE / test["testbench"])] + shlex.split(arguments.models)

    started = time.monotonic()
    status = run_logged(command, work / "sim.log", work, arguments.timeout)
    seconds = time.monotonic() - started
    lines = (work / "sim.log").read_text(errors="replace").splitlines()
    passed = [line for line in lines if line.startswith(test["passed"])]
    failed = [line for line in lines if line.startswith(test["failed"])]
    where = f"{seconds:.1f} s, log in {work / 'sim.log'}"

    if not mutated:
        if status != 0 or len(passed) != 1 or failed:
            raise CheckFailed(f"mutant {number} test on the design: no pass (exit {status}), {where}")
        return f"mutant {number} test on the design: {passed[0]}, {where}"

    if status == 0 or passed or not failed:
        raise CheckFailed(f"mutant {number} test on the mutant ({test['change']}): not failed as required "
                          f"(exit {status}, {len(failed)} failure lines), {where}")
    return (f"mutant {number} test on the mutant ({test['change']}): FAIL as required, {failed[-1]}; "
            f"first: {failed[0]}, {where}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", type=Path, required=True, help="source tree with rtl/ and model/")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator", required=True, help="simulator command without top or files")
    parser.add_argument("--models", required=True, help="SRAM and clock-gate cell models")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    parser.add_argument("mutants", nargs="*", default=sorted({**TESTS, **PROOFS}, key=int))
    arguments = parser.parse_args()
    arguments.source = arguments.source.resolve()
    arguments.out = arguments.out.resolve()

    missing = [tool for tool in ("yosys", "sby", "yosys-smtbmc", "yices-smt2") if not shutil.which(tool)]
    simulator = shlex.split(arguments.simulator)
    if not simulator or not shutil.which(simulator[0]):
        missing.append(f"the simulator ({arguments.simulator})")
    missing += [model for model in shlex.split(arguments.models) if not Path(model).is_file()]
    if missing:
        print(f"C0 MUTANT TESTS FAIL: not found: {', '.join(missing)}")
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    failures = 0
    for number in arguments.mutants:
        try:
            if number in TESTS:
                print(run_test(number, False, arguments), flush=True)
                print(run_test(number, True, arguments), flush=True)
            elif number in PROOFS:
                for bad in (False, True):
                    print(proofs.run_mutant(number, bad, arguments.out, arguments.timeout, PROOFS[number],
                                            arguments.source / "rtl"), flush=True)
            else:
                raise CheckFailed(f"mutant {number}: no test set up")
        except CheckFailed as error:
            print(f"FAIL {error}", flush=True)
            failures += 1

    count = len(arguments.mutants)
    print(f"C0 MUTANT TESTS {'FAIL' if failures else 'PASS'}: {count - failures} of {count}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
