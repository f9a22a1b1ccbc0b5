#!/bin/sh
# ----------------------------------------------------------------------------
# equiv_job.sh    Job file of the eqcheck proof
# ----------------------------------------------------------------------------

# Arguments: job file, top module, wall budget in seconds, threads, then
# the Liberty files. Inputs lie in the folder in/ beside the job file.
set -e
job=$1
top=$2
budget=$3
threads=$4
shift 4

libraries=""
for lib in "$@"; do
    libraries="$libraries${libraries:+, }'$(realpath "$lib")'"
done

# Every clock is listed, so that the guards take them for clocks. With
# four clocks the control rule is off, and crossings and glitches are
# left to the sign-off checks. The netlist comes with the scan enable of
# its scan flops tied low, because a constant on the scan_en port does
# not pass the pad, which is compared as a box.
cat > "$job" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, porta_clk, portb_clk, spi_sclk]
control_rule: off
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: $budget
JOB
