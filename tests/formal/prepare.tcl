# ============================================================================
# prepare.tcl: reads one unit, its mutant and the check into RTLIL
# ============================================================================

yosys -import

set formal     [file dirname [file normalize [info script]]]
set check      $::env(FORMAL_CHECK)
set sources    $::env(FORMAL_SOURCES)
set parameters $::env(FORMAL_PARAMETERS)
set clocking   $::env(FORMAL_CLOCKING)
set output     $::env(FORMAL_OUTPUT)

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------

set options {}
foreach parameter $parameters {
  lappend options -G $parameter
}

read_slang --top $check {*}$options {*}$sources $formal/cells.sv $formal/$check.sv
hierarchy -top $check
yosys proc

# The RTL's own immediate assertions are dropped, so that only the
# assertions, assumptions and covers of the check module count here.
chformal -remove t:\$check a:src=*/$check.sv:* %d
select -assert-none t:\$check a:src=*/$check.sv:* %d

flatten
opt_clean

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Flops behind a clock gate take the gate's clock and its enable. On a single
# clock no latch may be left, and the solver's model then treats every step
# as one edge of that clock.
formalff -declockgate
opt_clean
if {$clocking eq "single"} {
  select -assert-none t:\$dlatch
}

setundef -undriven -anyseq
stat
write_rtlil $output
