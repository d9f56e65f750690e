import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--summary", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--design", required=True)
args = parser.parse_args()

# FIGURES
expected = ["setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "router_violations", "unrouted_nets"]
figures = {}
with open(args.summary) as summary:
    for line in summary:
        match = re.fullmatch(r"(\w+) (-?[\d.]+)", line.strip())
        if not match:
            sys.exit(f"unreadable line in {args.summary}: {line.strip()}")
        figures[match.group(1)] = float(match.group(2))
missing = [name for name in expected if name not in figures]
if missing:
    sys.exit(f"{args.summary} lacks {' '.join(missing)}")

# PENDING ROWS
listed = set()
with open(args.pending) as pending:
    for line in pending:
        if line.strip():
            listed.add(line.split()[0])

# VERDICT
# Unrouted nets and a missing checker report always fail. Router violations and negative slack fail unless the
# pending list carries the matching sign-off item.
failures = []
if figures["unrouted_nets"] != 0:
    failures.append(f"{figures['unrouted_nets']:.0f} unrouted nets")
if figures["router_violations"] < 0:
    failures.append("no router check report")
if figures["router_violations"] > 0 and f"{args.design}:routing" not in listed:
    failures.append(f"{figures['router_violations']:.0f} router violations, not pending")
for name, item in [("setup_wns_ns", "slack"), ("hold_wns_ns", "slack")]:
    if figures[name] < 0 and f"{args.design}:{item}" not in listed:
        failures.append(f"{name} {figures[name]:.3f}, not pending")

for name in expected:
    print(f"{name:20s} {figures[name]:g}")
if failures:
    print("route check FAIL: " + "; ".join(failures))
    sys.exit(1)
print("route check PASS")
