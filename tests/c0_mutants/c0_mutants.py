#!/usr/bin/env python3
import argparse
import json
import random
import re
import shlex
import shutil
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "c0_mutants"
B0_HERE = ROOT / "tests" / "b0_mutants"
REGFILE_HERE = ROOT / "tests" / "regfile_mutants"
sys.path.insert(0, str(ROOT / "tests" / "formal"))

import mutant_proofs as proofs
from mutant_proofs import CheckFailed, run_logged, substitute

# UNIT TESTS
# Each runs on the unchanged sources, where it must pass, and on a copy with the mutant of the sign-off run, where
# it must fail with its own failure line. The substitution gives the change as the mutated netlist has it. A test
# without a source list runs the block top on every file of the copy's design.json.

# Every revision keeps the register file's command registers, whose enable sign-off's mutant inverts
COMMAND_TEST = {
    "top": "command_tb",
    "testbench": "command_tb.sv",
    "sources": None,
    "mutation": (
        "axil_regfile.sv",
        "    always_ff @(posedge cfg_clk) begin\n"
        "        if (command_start) begin\n",
        "    always_ff @(posedge cfg_clk) begin\n"
        "        if (!command_start) begin\n",
    ),
    "folder": REGFILE_HERE,
    "change": "enable of the register file's command registers inverted",
    "passed": "CAPTURE COMMAND PASS",
    "failed": "CAPTURE COMMAND FAIL",
}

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
        "folder": HERE,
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
        "folder": HERE,
        "change": "x of iteration 12 always takes the step for y < 0",
        "passed": "CORDIC UNIT PASS",
        "failed": "CORDIC UNIT FAIL",
    },
    "12": COMMAND_TEST,
}

# Mutant 93 is A0's mutant 91 on the C0 sender, which has a scan_en port for its new data clock gate
PROOFS = {
    "93": dict(proofs.MUTANTS["91"], defines=["SENDER_SCAN_EN"], sby="mutant_91.sby"),
}

# B0 keeps A0's lag product unit, in which sign-off's mutant opens the product gate in every cycle
B0_TESTS = {
    "13": {
        "top": "lag_product_tb",
        "testbench": "lag_product_tb.sv",
        "sources": ["lag_product.sv", "delay_line.sv", "clock_gate.sv"],
        "mutation": (
            "lag_product.sv",
            "        .enable      (advance & (valid[1] | valid[2])),\n",
            "        .enable      (1'b1),\n",
        ),
        "folder": B0_HERE,
        "change": "enable of the lag product's product gate stuck at 1",
        "passed": "LAG PRODUCT PASS",
        "failed": "LAG PRODUCT FAIL",
    },
    "12": COMMAND_TEST,
}

# A0's proofs have a target of their own. D0 keeps C0's mutated lines and numbers.
REVISIONS = {
    "a0": ({"11": COMMAND_TEST}, {}),
    "b0": (B0_TESTS, {}),
    "c0": (TESTS, PROOFS),
    "d0": (TESTS, PROOFS),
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


def reference_model(source):
    sys.path.insert(0, str(source / "model"))
    try:
        import paarl_model as model
    finally:
        sys.path.pop(0)
    return model


def cordic_vectors(source, path):
    model = reference_model(source)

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


# LAG PRODUCT BINS
# Regions of one, two and three bins meet the region start in every register, and the full-scale region gives the
# largest mixed values that the mixer can send.
LAG_REGIONS = 80
LAG_LONGEST = 48
FULL_SCALE_BIN = (-32768, 32767)


def lag_bins(source, path):
    model = reference_model(source)
    generator = random.Random(94)
    regions = [(length, False) for length in (1, 2, 3, 1, 17)] + [(200, True)]
    regions += [(generator.randint(1, LAG_LONGEST), False) for _ in range(LAG_REGIONS)]

    count = 0
    with open(path, "w") as stream:
        for length, full_scale in regions:
            if full_scale:
                values = [[generator.choice(FULL_SCALE_BIN) for _ in range(2)] for _ in range(2 * length)]
            else:
                values = [[generator.randint(-32768, 32767) for _ in range(2)] for _ in range(2 * length)]
            bins = np.array(values[:length], dtype=np.int64)
            baseline = np.array(values[length:], dtype=np.int64)
            mixed = model.mixer(bins, baseline)
            _, lag = model.lag_product(mixed)
            for n in range(length):
                stream.write(f"{int(n == 0):01x}{int(mixed[n, 0]) & 0xFFFFF:05x}{int(mixed[n, 1]) & 0xFFFFF:05x}"
                             f"{int(lag[n, 0]) & 0x7FFFFFFFF:09x}{int(lag[n, 1]) & 0x7FFFFFFFF:09x}\n")
            count += length
    return count


# A copy's design.json names its files from the project's root, so only the names are taken, from rtl/ of the copy
def design_files(source):
    try:
        files = json.loads((source / "design.json").read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckFailed(f"{source / 'design.json'}: no list of RTL files ({error!r})")
    if not files or any(Path(name).parent.name != "rtl" for name in files):
        raise CheckFailed(f"{source / 'design.json'}: the RTL files are not all in an rtl folder")
    return [Path(name).name for name in files]


def clock_period(source, port):
    try:
        clocks = json.loads((source / "design.json").read_text())["clocks"]
        periods = [float(clock["period_ns"]) for clock in clocks if clock["port"] == port]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckFailed(f"{source / 'design.json'}: no clock periods ({error!r})")
    if len(periods) != 1:
        raise CheckFailed(f"{source / 'design.json'}: the period of {port} is given {len(periods)} times, not once")
    return periods[0]


def cordic_stages(source):
    text = (source / "rtl" / "lane_dsp.sv").read_text()
    found = re.findall(r"localparam int CORDIC_STAGES = (\d+);", text)
    if len(found) != 1:
        raise CheckFailed(f"{source / 'rtl' / 'lane_dsp.sv'}: CORDIC_STAGES is given {len(found)} times, not once")
    return int(found[0])


# SIMULATION RUN
def run_test(number, mutated, arguments):
    test = REVISIONS[arguments.revision][0][number]
    side = "mutant" if mutated else "design"
    work = arguments.out / f"mutant_{number}_{side}"
    if work.exists():
        shutil.rmtree(work)
    (work / "rtl").mkdir(parents=True)

    sources = test["sources"] or design_files(arguments.source)
    for name in sources:
        shutil.copy(arguments.source / "rtl" / name, work / "rtl" / name)
    if mutated:
        name, old, new = test["mutation"]
        substitute(work / "rtl" / name, old, new)

    options = []
    if test is COMMAND_TEST:
        options = [f"-GPERIOD_NS={clock_period(arguments.source, 'clk')}"]
    elif number == "30":
        try:
            count = cordic_vectors(arguments.source, work / "vectors.hex")
        except Exception as error:
            raise CheckFailed(f"mutant {number}: the model gave no vectors ({error!r})")
        options = [f"-DCORDIC_STAGES={cordic_stages(arguments.source)}", f"+vectors={work / 'vectors.hex'}",
                   f"+count={count}"]
        # A revision whose normalizer hands the fold its sign bits has the port that carries them
        if re.search(r"input\s+logic\s+\[1:0\]\s+in_negative", (work / "rtl" / "cordic_vector.sv").read_text()):
            options.append("-DCORDIC_SIGN_INPUT")
    elif number == "13":
        try:
            count = lag_bins(arguments.source, work / "bins.hex")
        except Exception as error:
            raise CheckFailed(f"mutant {number}: the model gave no lag products ({error!r})")
        options = [f"+bins={work / 'bins.hex'}", f"+count={count}"]

    command = shlex.split(arguments.simulator) + ["--top", test["top"]] + options
    command += [str(work / "rtl" / name) for name in sources]
    command += [str(test["folder"] / test["testbench"])] + shlex.split(arguments.models)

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
    parser.add_argument("--revision", choices=sorted(REVISIONS), default="c0", help="revision whose survivors run")
    parser.add_argument("mutants", nargs="*")
    arguments = parser.parse_args()
    tests, unit_proofs = REVISIONS[arguments.revision]
    arguments.mutants = arguments.mutants or sorted({**tests, **unit_proofs}, key=int)
    title = f"{arguments.revision.upper()} MUTANT TESTS"
    arguments.source = arguments.source.resolve()
    arguments.out = arguments.out.resolve()

    missing = []
    if any(number in unit_proofs for number in arguments.mutants):
        missing += [tool for tool in ("yosys", "sby", "yosys-smtbmc", "yices-smt2") if not shutil.which(tool)]
    simulator = shlex.split(arguments.simulator)
    if not simulator or not shutil.which(simulator[0]):
        missing.append(f"the simulator ({arguments.simulator})")
    missing += [model for model in shlex.split(arguments.models) if not Path(model).is_file()]
    if missing:
        print(f"{title} FAIL: not found: {', '.join(missing)}")
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    failures = 0
    for number in arguments.mutants:
        try:
            if number in tests:
                print(run_test(number, False, arguments), flush=True)
                print(run_test(number, True, arguments), flush=True)
            elif number in unit_proofs:
                for bad in (False, True):
                    print(proofs.run_mutant(number, bad, arguments.out, arguments.timeout, unit_proofs[number],
                                            arguments.source / "rtl"), flush=True)
            else:
                raise CheckFailed(f"mutant {number}: no test set up")
        except CheckFailed as error:
            print(f"FAIL {error}", flush=True)
            failures += 1

    count = len(arguments.mutants)
    print(f"{title} {'FAIL' if failures else 'PASS'}: {count - failures} of {count}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
