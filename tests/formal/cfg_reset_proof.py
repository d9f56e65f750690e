#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from mutant_proofs import CheckFailed, run_logged, substitute  # noqa: E402

FORMAL = Path(__file__).resolve().parent
ROOT = FORMAL.parents[1]
HARNESS = "cfg_reset_harness"
SBY = FORMAL / "cfg_reset_proof.sby"
GATE_MODEL = FORMAL / "clock_gate_cell.sv"
STEPS_PER_CYCLE = 4
FIRST_STAGE = "u_cfg_reset.u_sync.stage1"
PORT_OUTPUTS = {"s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"}
SCAN_INPUTS = ("scan_mode", "scan_en")

STORAGE = {
    "$ff", "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
    "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$anyinit",
}
ROLES = {
    "D": "data", "EN": "enable", "CLK": "clock", "ARST": "clear", "SRST": "clear", "ALOAD": "clear",
    "AD": "clear", "CLR": "clear", "SET": "set",
}

# BAD COPIES
# The structure check must name the write address registers once the pin is back in their handshake, and the
# property must fail once a write acts on the edge after its handshake.
STRUCTURE_CHANGE = (
    "axil_regfile.sv",
    "    assign write_address_take = s_axil_awvalid & write_address_ready;\n",
    "    assign write_address_take = s_axil_awvalid & s_axil_awready;\n",
)
STRUCTURE_LABEL = "the pin back in the write address handshake"
PROPERTY_CHANGE = (
    "axil_regfile.sv",
    "    assign write_start = write_held & write_wait[1] & ~response_valid & ~command_valid;\n",
    "    assign write_start = write_held & 1'b1 & ~response_valid & ~command_valid;\n",
)
PROPERTY_LABEL = "a write that acts on the edge after its handshake"

# PROBES
# Harness wires and the hub registers that drive them. A register that the sources do not have (a revision before
# the wait stages) leaves its wire at 0, which can only make an invariant fail.
PROBES = {
    "probe_stage1": "u_cfg_reset.u_sync.stage1",
    "probe_synced_n": "u_cfg_reset.u_sync.q",
    "probe_write_address_full": "u_regfile.write_address_full",
    "probe_write_data_full": "u_regfile.write_data_full",
    "probe_write_wait": "u_regfile.write_wait",
    "probe_response_valid": "u_regfile.response_valid",
    "probe_command_valid": "u_regfile.command_valid",
    "probe_read_valid": "u_regfile.read_valid",
    "probe_window_wait": "u_regfile.window_wait",
    "probe_window_pending": "u_regfile.window_pending",
    "probe_staging_threshold": "u_regfile.staging_threshold",
    "probe_staging_floor": "u_regfile.staging_floor",
    "probe_staging_gauge": "u_regfile.staging_gauge",
    "probe_staging_scale": "u_regfile.staging_scale",
    "probe_staging_gain": "u_regfile.staging_gain",
    "probe_committed_threshold": "u_regfile.committed_threshold",
    "probe_committed_floor": "u_regfile.committed_floor",
    "probe_committed_gauge": "u_regfile.committed_gauge",
    "probe_committed_scale": "u_regfile.committed_scale",
    "probe_committed_gain": "u_regfile.committed_gain",
}


# SOURCES
def copy_sources(source, folder, change):
    rtl = source / "rtl"
    files = sorted(rtl.glob("*.sv"), key=lambda path: (not path.name.endswith("_pkg.sv"), path.name))
    if not (rtl / "hub.sv").is_file() or not (rtl / "axil_regfile.sv").is_file():
        raise CheckFailed(f"{rtl}: no hub.sv or axil_regfile.sv")
    folder.mkdir(parents=True)
    for path in files:
        shutil.copy(path, folder / path.name)
    shutil.copy(GATE_MODEL, folder / GATE_MODEL.name)
    if change:
        name, old, new = change
        substitute(folder / name, old, new)
    return [path.name for path in files] + [GATE_MODEL.name]


def hub_inputs(folder):
    text = (folder / "hub.sv").read_text()
    header = text[:text.index(");")]
    return set(re.findall(r"\binput\s+logic\s+(?:\[[^]]*\]\s*)?(\w+)", header))


# STRUCTURE
# Every flip-flop and latch that cfg_rst_n reaches through combinational logic, with scan_mode and scan_en at 0.
def instance_modules(folder):
    pattern = re.compile(r"^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?(u_\w+)\s*\(", re.MULTILINE | re.DOTALL)
    owners = {}
    for path in folder.glob("*.sv"):
        for module, instance in pattern.findall(path.read_text()):
            owners[instance] = module
    return owners


# A register is named by the wire that its own module declares, since every wire that joins it to another
# module carries the same bits.
def register_name(module, bits, cell, owners):
    source = cell.get("attributes", {}).get("src", "")
    owner = Path(source.split("|")[0].split(":")[0]).stem
    candidates = []
    for name, net in module["netnames"].items():
        if net.get("hide_name") or not set(bits) & set(net["bits"]):
            continue
        scope = name.rsplit(".", 1)[0] if "." in name else ""
        declared = owners.get(scope.rsplit(".", 1)[-1], "hub") if scope else "hub"
        candidates.append((declared != owner, len(name), name))
    return min(candidates)[2] if candidates else cell["name"]


def cell_role(cell, port, register):
    if cell["type"] in ("$dlatch", "$adlatch", "$dlatchsr") and port == "D":
        return "clock-gate enable" if register.endswith(".u_cell.enable_latched") else "latch data"
    if cell["type"] in ("$dlatch", "$adlatch", "$dlatchsr") and port == "EN":
        return "latch enable"
    return ROLES.get(port, port)


def reached_registers(netlist, owners):
    module = netlist["modules"]["hub"]
    sinks = defaultdict(list)
    for name, cell in module["cells"].items():
        if not cell["type"].startswith("$"):
            raise CheckFailed(f"cell {name} of type {cell['type']} has no model")
        cell["name"] = name
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        sinks[bit].append((cell, port))

    if "cfg_rst_n" not in module["ports"]:
        raise CheckFailed("the hub has no cfg_rst_n input")
    pending = list(module["ports"]["cfg_rst_n"]["bits"])
    seen = set(pending)
    registers = defaultdict(set)
    while pending:
        bit = pending.pop()
        for cell, port in sinks[bit]:
            if cell["type"] in STORAGE:
                register = register_name(module, cell["connections"]["Q"], cell, owners)
                registers[register].add(cell_role(cell, port, register))
                continue
            for out_port, bits in cell["connections"].items():
                if cell["port_directions"].get(out_port) == "output":
                    fresh = [bit for bit in bits if isinstance(bit, int) and bit not in seen]
                    seen.update(fresh)
                    pending += fresh

    outputs = {name for name, port in module["ports"].items()
               if port["direction"] == "output" and any(bit in seen for bit in port["bits"])}
    return registers, outputs


def check_structure(source, work, change, timeout):
    work.mkdir(parents=True)
    files = copy_sources(source, work / "src", change)
    scan = [name for name in SCAN_INPUTS if name in hub_inputs(work / "src")]
    if "scan_mode" not in scan:
        raise CheckFailed(f"{source}: the hub has no scan_mode input")
    ties = "".join(f"delete -port {name}; connect -set {name} 1'b0; " for name in scan)
    commands = (f"read_slang --top hub {' '.join('src/' + name for name in files)}; hierarchy -top hub; proc; "
                f"flatten; cd hub; {ties}cd ..; opt_expr; opt_clean; opt_dff -nosdff; opt_expr; opt_clean; "
                "write_json structure.json")
    status = run_logged(["yosys", "-p", commands], work / "structure.log", work, timeout)
    if status != 0:
        raise CheckFailed(f"structure: elaboration stopped with exit {status}, log in {work / 'structure.log'}")
    netlist = json.loads((work / "structure.json").read_text())
    registers, outputs = reached_registers(netlist, instance_modules(work / "src"))

    listing = ", ".join(f"{name} ({' and '.join(sorted(roles))})" for name, roles in sorted(registers.items()))
    ports = ", ".join(sorted(outputs)) or "none"
    tied = " and ".join(scan)
    if set(registers) != {FIRST_STAGE} or registers[FIRST_STAGE] != {"data"} or not outputs <= PORT_OUTPUTS:
        extra = sorted(outputs - PORT_OUTPUTS)
        other = f", and the outputs {', '.join(extra)}" if extra else ""
        return False, (f"structure: FAIL, with {tied} at 0 cfg_rst_n reaches {len(registers)} registers: "
                       f"{listing or 'none'}{other}")
    return True, (f"structure: PASS, with {tied} at 0 cfg_rst_n reaches only {FIRST_STAGE} (data) and the "
                  f"outputs {ports}")


# PROPERTY
def harness_line(number):
    lines = (FORMAL / f"{HARNESS}.sv").read_text().splitlines()
    sections = [line.strip()[3:] for line in lines[:number] if re.fullmatch(r"\s*// [A-Z][A-Z ]+", line)]
    text = re.sub(r"^assert \((.*)\);$", r"\1", lines[number - 1].strip())
    return (sections[-1] if sections else "HARNESS"), text


def connect_probes(raw, model):
    lines = raw.read_text().splitlines(keepends=True)
    start = lines.index(f"module \\{HARNESS}\n")
    end = start + lines[start:].index("end\n")
    widths = {}
    for line in lines[start:end]:
        match = re.match(r"  wire (?:width (\d+) )?(?:\w+ \d+ )*\\(\S+)\n", line)
        if match:
            widths[match.group(2)] = int(match.group(1) or 1)

    added = []
    missing = []
    for probe, register in PROBES.items():
        target = f"u_hub.{register}"
        if probe not in widths:
            raise CheckFailed(f"{raw}: the harness has no wire {probe}")
        if target in widths:
            if widths[target] != widths[probe]:
                raise CheckFailed(f"{raw}: {target} is {widths[target]} bits wide, {probe} {widths[probe]}")
            added.append(f"  connect \\{probe} \\{target}\n")
        else:
            missing.append(register)
            added.append(f"  connect \\{probe} {widths[probe]}'{'0' * widths[probe]}\n")
    model.write_text("".join(lines[:end] + added + lines[end:]))
    return missing


def check_property(source, work, change, bad, timeout):
    work.mkdir(parents=True)
    files = copy_sources(source, work / "src", change)
    inputs = hub_inputs(work / "src")
    defines = "".join(f" -D{define}" for name, define in (("scan_en", "HUB_SCAN_EN"),
                                                          ("strain_clipped", "HUB_STRAIN_CLIPPED"))
                      if name in inputs)
    shutil.copy(FORMAL / f"{HARNESS}.sv", work / f"{HARNESS}.sv")
    commands = (f"read_slang --top hub {' '.join('src/' + name for name in files)}; proc; "
                f"read_verilog -formal{defines} {HARNESS}.sv; prep -top {HARNESS}; flatten; "
                "write_rtlil model_raw.il")
    status = run_logged(["yosys", "-p", commands], work / "build.log", work, timeout)
    if status != 0:
        raise CheckFailed(f"property: model build stopped with exit {status}, log in {work / 'build.log'}")
    missing = connect_probes(work / "model_raw.il", work / "model.il")
    absent = f", probes at 0 for {', '.join(missing)}" if missing else ""
    verdict, log, where = run_task(work, "bad" if bad else "proof", timeout)

    if not bad and verdict == "PASS" and "successful proof by k-induction" in log:
        return True, f"property: PASS by k-induction, {run_reach(work, timeout)}{absent}, {where}"
    failed = re.findall(r"failed assertion \S+ at \S+:(\d+)\.\d+-\S+ step (\d+)", log)
    if verdict == "FAIL" and failed:
        line, step = failed[0]
        section, text = harness_line(int(line))
        cycles = int(step) / STEPS_PER_CYCLE
        if bad and section != "WHILE THE PIN IS LOW":
            raise CheckFailed(f"the counterexample at step {step} breaks {text} ({section.lower()}), not the "
                              f"assertions while the pin is low, {where}")
        return False, (f"property: FAIL, counterexample at step {step} ({cycles:g} cfg_clk cycles), "
                       f"{text} ({section.lower()}){absent}, {where}")
    return False, f"property: {verdict}, no proof and no counterexample{absent}, {where}"


def run_task(work, task, timeout):
    started = time.monotonic()
    status = run_logged(["env", f"CFG_RESET_MODEL={work / 'model.il'}", "sby", "-f", "-d", str(work / task),
                         str(SBY), task], work / f"{task}.log", work, timeout)
    seconds = time.monotonic() - started
    log = (work / f"{task}.log").read_text()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    if len(done) != 1:
        raise CheckFailed(f"{task}: no single DONE line (sby exit {status}), log in {work / f'{task}.log'}")
    verdict = done[0][0] if status == 0 or done[0][0] != "PASS" else "ERROR"
    return verdict, log, f"{seconds:.0f} s, log in {work / f'{task}.log'}"


# Every cover statement of the harness must be reached, or the assumptions leave nothing to prove
def run_reach(work, timeout):
    covers = len(re.findall(r"^\s*cover \(", (FORMAL / f"{HARNESS}.sv").read_text(), re.MULTILINE))
    verdict, log, where = run_task(work, "reach", timeout)
    steps = [int(step) for step in re.findall(r"Reached cover statement in step (\d+)", log)]
    if verdict != "PASS" or len(steps) != covers:
        raise CheckFailed(f"reach: {len(steps)} of {covers} cases reached ({verdict}), {where}")
    return f"{covers} cases reached by step {max(steps)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", type=Path, default=ROOT, help="revision source copy that holds rtl/")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--bad", action="store_true", help="check copies with one change each, which must fail")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    arguments = parser.parse_args()

    missing = [tool for tool in ("yosys", "sby", "yosys-smtbmc", "yices-smt2") if not shutil.which(tool)]
    if missing:
        print(f"CFG RESET PROOF FAIL: not installed: {', '.join(missing)}")
        return 1

    source = arguments.source.resolve()
    out = arguments.out.resolve() / ("bad" if arguments.bad else "proof")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    steps = [
        ("structure", STRUCTURE_LABEL,
         lambda: check_structure(source, out / "structure", STRUCTURE_CHANGE if arguments.bad else None,
                                 arguments.timeout)),
        ("property", PROPERTY_LABEL,
         lambda: check_property(source, out / "property", PROPERTY_CHANGE if arguments.bad else None,
                                arguments.bad, arguments.timeout)),
    ]
    failures = 0
    for name, label, step in steps:
        try:
            passed, line = step()
        except CheckFailed as error:
            passed, line = None, f"{name}: FAIL {error}"
        if arguments.bad:
            required = passed is False
            line = f"bad run ({label}): {line}" + (", as required" if required else ", not the failure required")
        else:
            required = passed is True
        failures += 0 if required else 1
        print(line, flush=True)

    mode = "CFG RESET BAD RUNS" if arguments.bad else "CFG RESET PROOF"
    print(f"{mode} {'FAIL' if failures else 'PASS'}: {len(steps) - failures} of {len(steps)} on {source}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
