#!/bin/sh
set -eu

# The checker refuses paths through a symbolic link and inputs in its working folder, so the work folder is
# resolved and every input goes one folder below it.
work=$(realpath -m "$1")
netlist=$(realpath "$2")
label=${3:-equiv}
budget=6000

rm -rf "$work"
mkdir -p "$work/in" "$work/synth"

# STAGES
RESULTS_DIR=$work/synth REPORTS_DIR=$work/synth EQUIV_STAGES=$work/in/stages \
    gatesyn tools/equiv_stages.tcl > "$work/synth.log" 2>&1 || \
    { tail -20 "$work/synth.log"; echo "$label: FAIL, stage synthesis stopped"; exit 1; }
if [ -n "${EQUIV_GUIDE:-}" ]; then
    followed=$(sed -n 's/.*\[FLOW-063\] //p' "$work/synth.log")
    [ -n "$followed" ] || { echo "$label: FAIL, the synthesis log does not say how many operators followed $EQUIV_GUIDE"; exit 1; }
    echo "$label: reference synthesis guided by the first revision: $followed"
fi

# REFERENCE
# scan_out is tied low in the RTL and driven by the chains in the layout, so it is compared in neither.
gatesyn ref --top "$DESIGN" --lib "$(realpath "$LIB_SLOW")" --lib "$(realpath "$SRAM_LIB")" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(cat "$RTL_LIST") > "$work/ref.log" 2>&1 || \
    { tail -20 "$work/ref.log"; echo "$label: FAIL, no reference written"; exit 1; }

cp "$netlist" "$work/in/net.v"

# JOB
# Both clocks are listed, and the rule against pulses on clocks and resets is off because it takes one clock
# alone. Scan is held off.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: ['$(realpath "$LIB_SLOW")', '$(realpath "$SRAM_LIB")']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: $NUM_THREADS
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

# PROOF
# Only exit 0 with its verdict line is a proof. Exit 1 is a difference, 2 no answer, and higher a refused input.
cd "$work"
start=$(date +%s)
status=0
timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(sed -n 's/.*Verdict: //p' run.log | tail -1)
case "$status:$verdict" in
    0:EQUIVALENT*)
        echo "$label: $verdict; proof $seconds s"
        ;;
    *)
        grep -v 'Verdict: ' run.log | tail -15
        echo "$label: FAIL, exit $status after $seconds s, ${verdict:-no verdict}; log in $work/run.log"
        exit 1
        ;;
esac
