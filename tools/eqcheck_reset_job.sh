#!/bin/sh
# eqcheck_reset_job.sh TOP CLOCK RESET=LEVEL WALL_SECONDS LIBRARY... > job.yaml
# The job compares in/netlist.v with in/reference.v from one tick of the reset, with registers free.
set -e
top=$1 clock=$2 reset=$3 wall=$4
shift 4

list() {
  printf '['
  separator=''
  for item in "$@"; do
    printf "%s'%s'" "$separator" "$item"
    separator=', '
  done
  printf ']'
}

cat <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(list "$@")
mode: reset
registers: free
coarse_cells: true
# the reference's case defaults are x, and no input reaches them
golden_x: dont_care
clock: ['$clock']
reset: {${reset%=*}: ${reset#*=}}
reset_cycles: 1
budget_wall_s: $wall
threads: 1
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
