#!/bin/sh
set -e
folder=$1
boxes=ref/$TOP.v.boxes
[ -e "$folder/$boxes" ] || : > "$folder/$boxes"
libraries=$(for lib in $SLOW_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
clocks=$(for clock in $CLOCK_PORTS; do printf "'%s', " "$clock"; done)
# Where the reference holds an x (a read past the end of an array), the
# netlist may hold any value there, as gatesyn ref says.
golden_x=free
if grep -q '^x ' "$folder/ref/findings.txt"; then
    golden_x=dont_care
    echo "equiv: the reference holds x ($(grep '^x ' "$folder/ref/findings.txt" | tr '\n' ' ')), so golden_x is dont_care" >&2
fi
# paths relative to the job folder, where eqcheck runs
cat <<JOB
input_paths:
  - ['ref/$TOP.v', '$boxes']
  - ['net/$TOP.v', '$boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
control_rule: off
constants: {$SCAN_ENABLE: 0}
hints: ['stages']
budget_wall_s: $EQUIV_SECONDS
report_json: 'report.json'
threads: $THREADS
JOB
