import argparse
import re
import sys
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}

# Record kinds of the sign-off timing table that hold no slack. Any other kind is a line this script cannot read.
OTHER_KINDS = {
    "sdc", "call", "warning", "included", "cell", "cell_arc", "no_view", "clock", "derived", "origin", "reference",
    "sink", "register", "width", "nearest", "port", "macro_pin", "pad", "diode", "loaded", "pin_latency",
}


class ParseError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ParseError(f"{where}: '{text}' is not a number") from None


def keep_worst(table, endpoint, slack):
    if endpoint not in table or slack < table[endpoint]:
        table[endpoint] = slack


# SIGN-OFF TABLE
# One slack row per endpoint and path group, so an endpoint keeps its worst row.
def read_signoff_table(path):
    if not path.is_file():
        raise ParseError(f"{path} is missing")
    slacks = {"max": {}, "min": {}}
    rows = {"max": {}, "min": {}}
    worst = {}
    unannotated = 0
    ended = False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        kind = fields[0]
        if ended:
            raise ParseError(f"{where}: line after the end record")
        if kind == "slack":
            if len(fields) != 7 or fields[1] not in SIDES:
                raise ParseError(f"{where}: slack record with {len(fields)} fields")
            endpoint = fields[5].replace("\\", "")
            slack = number(fields[4], where)
            keep_worst(slacks[fields[1]], endpoint, slack)
            rows[fields[1]].setdefault(endpoint, []).append(slack)
        elif kind == "worst":
            if len(fields) != 3 or fields[1] not in SIDES:
                raise ParseError(f"{where}: worst record with {len(fields)} fields")
            worst[fields[1]] = number(fields[2], where)
        elif kind == "unannotated":
            unannotated += 1
        elif kind == "end":
            ended = True
        elif kind not in OTHER_KINDS:
            raise ParseError(f"{where}: unknown record '{kind}'")
    if not ended:
        raise ParseError(f"{path}: no end record, the session stopped early")
    for side in SIDES:
        if not slacks[side]:
            raise ParseError(f"{path}: no {SIDES[side]} slacks")
        if side not in worst:
            raise ParseError(f"{path}: no worst {SIDES[side]} record")
        if abs(min(slacks[side].values()) - worst[side]) > 1e-5:
            raise ParseError(f"{path}: worst {SIDES[side]} {worst[side]} differs from its rows")
    return slacks, rows, unannotated


# SIGN-OFF REPORT
# The path report lists the worst paths of each group. Each must match a row of its endpoint in the table, and the
# worst of them must be the table's worst.
POINT = re.compile(r"^\s+(?:-?[\d.]+\s+){2,6}[\^v]\s+(\S+)\s+\(")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")


def check_signoff_report(path, slacks, rows):
    if not path.is_file():
        raise ParseError(f"{path} is missing")
    paths = []
    last_point = None
    endpoint = None
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        point = POINT.match(line)
        if point:
            last_point = point.group(1)
        elif line.strip().endswith("data arrival time") and endpoint is None:
            if last_point is None:
                raise ParseError(f"{path}:{line_number}: arrival time without a path point")
            endpoint = last_point.replace("\\", "")
        else:
            slack = SLACK.match(line)
            if slack:
                if endpoint is None:
                    raise ParseError(f"{path}:{line_number}: slack without an endpoint")
                paths.append((endpoint, number(slack.group(1), f"{path}:{line_number}")))
                endpoint = None
                last_point = None
    if not paths:
        raise ParseError(f"{path}: no path could be read")
    for endpoint, slack in paths:
        if endpoint not in slacks:
            raise ParseError(f"{path}: endpoint {endpoint} is not in the timing table")
        if min(abs(slack - row) for row in rows[endpoint]) > 0.0005:
            raise ParseError(f"{path}: {endpoint} at {slack} matches no row of the timing table")
    if abs(min(slack for _, slack in paths) - min(slacks.values())) > 0.0005:
        raise ParseError(f"{path}: worst path differs from the table's worst")
    return len(paths)


# FLOW TABLE
def read_flow_table(path, corner, mode):
    if not path.is_file():
        raise ParseError(f"{path} is missing")
    slacks = {"max": {}, "min": {}}
    counts = {}
    worst = {}
    header = None
    ended = False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if ended:
            raise ParseError(f"{where}: line after the end record")
        if fields[0] == "session" and len(fields) == 4 and header is None:
            header = fields
        elif fields[0] in SIDES and len(fields) == 3:
            keep_worst(slacks[fields[0]], fields[2].replace("\\", ""), number(fields[1], where))
        elif fields[0] == "worst" and len(fields) == 4 and fields[1] in SIDES:
            worst[fields[1]] = number(fields[2], where)
            counts[fields[1]] = int(number(fields[3], where))
        elif fields == ["end"]:
            ended = True
        else:
            raise ParseError(f"{where}: cannot read '{line[:80]}'")
    if header is None or header[1:3] != [corner, mode]:
        raise ParseError(f"{path}: not a session of {corner} {mode}")
    if not ended:
        raise ParseError(f"{path}: no end record, the session stopped early")
    for side in SIDES:
        if not slacks[side] or side not in worst:
            raise ParseError(f"{path}: no {SIDES[side]} slacks")
        if abs(min(slacks[side].values()) - worst[side]) > 1e-5:
            raise ParseError(f"{path}: worst {SIDES[side]} {worst[side]} differs from its rows")
    return slacks, header[3]


def worst_endpoints(slacks, count):
    return [endpoint for endpoint, _ in sorted(slacks.items(), key=lambda item: (item[1], item[0]))[:count]]


def compare(signoff, flow, count, tolerance):
    endpoints = worst_endpoints(signoff, count)
    endpoints += [endpoint for endpoint in worst_endpoints(flow, count) if endpoint not in endpoints]
    rows = []
    for endpoint in endpoints:
        theirs = signoff.get(endpoint)
        ours = flow.get(endpoint)
        if theirs is None:
            rows.append((endpoint, None, ours, None, "FAIL, not in sign-off"))
        elif ours is None:
            rows.append((endpoint, theirs, None, None, "FAIL, not in the flow"))
        else:
            difference = ours - theirs
            rows.append((endpoint, theirs, ours, difference, "pass" if abs(difference) <= tolerance else "FAIL"))
    return rows


def figure(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.3f}" if signed else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder of the design")
    parser.add_argument("--flow", type=Path, required=True, help="folder of the flow's session tables")
    parser.add_argument("--corner", action="append", required=True, metavar="FLOW=SIGNOFF",
                        help="flow corner and the sign-off corner folder it matches, e.g. slow=ss_100C_1v60")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", action="append", required=True, metavar="MODE=NS",
                        help="largest difference of a pair in a mode, in ns (2% of the mode's period)")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    corners = []
    for entry in args.corner:
        if "=" not in entry:
            parser.error(f"--corner {entry}: expected FLOW=SIGNOFF")
        corners.append(tuple(entry.split("=", 1)))

    tolerances = {}
    for entry in args.tolerance:
        mode, _, value = entry.partition("=")
        try:
            tolerances[mode] = float(value)
        except ValueError:
            parser.error(f"--tolerance {entry}: expected MODE=NS")
    missing = [mode for mode in args.mode if mode not in tolerances]
    if missing:
        parser.error(f"no tolerance for {', '.join(missing)}")

    lines = []
    failures = 0
    compared = 0
    worst_difference = 0.0
    for mode in args.mode:
        for corner, signoff_corner in corners:
            folder = args.signoff / "timing" / mode / signoff_corner
            heading = f"{mode} {corner} ({signoff_corner})"
            try:
                signoff, rows, unannotated = read_signoff_table(folder / "sta.tsv")
                reported = sum(check_signoff_report(folder / f"{SIDES[side]}.rpt", signoff[side], rows[side])
                               for side in SIDES)
                flow, spef = read_flow_table(args.flow / f"{mode}_{corner}.tsv", corner, mode)
            except ParseError as error:
                lines.append(f"{heading}: FAIL, {error}")
                failures += 1
                continue
            lines.append(f"{heading}: flow on {spef}, sign-off {reported} report paths read, "
                         f"tolerance {tolerances[mode]:.3f} ns")
            if unannotated:
                lines.append(f"  note: sign-off lists {unannotated} nets without parasitics")
            for side, name in SIDES.items():
                lines.append(f"  {name}: {len(signoff[side])} endpoints in sign-off, {len(flow[side])} in the flow")
                lines.append(f"  {'endpoint':<72} {'sign-off':>9} {'flow':>9} {'diff':>8}  result")
                for endpoint, theirs, ours, difference, result in compare(signoff[side], flow[side], args.count,
                                                                          tolerances[mode]):
                    compared += 1
                    if result != "pass":
                        failures += 1
                    if difference is not None:
                        worst_difference = max(worst_difference, abs(difference))
                    lines.append(f"  {endpoint:<72} {figure(theirs):>9} {figure(ours):>9} "
                                 f"{figure(difference, True):>8}  {result}")

    if failures:
        lines.append(f"TIMING COMPARE FAIL: {failures} of {compared} pairs or tables, largest difference "
                     f"{worst_difference:.3f} ns")
    else:
        lines.append(f"TIMING COMPARE PASS: {compared} pairs within 2% of their mode's period, largest "
                     f"difference {worst_difference:.3f} ns")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("  ") or "FAIL" in line or line.startswith("  note"):
            print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
