.. ============================================================================
.. recorded_signoff.rst: whole sign-off run that wrote the run record
.. ============================================================================

=================================
Recorded whole sign-off run
=================================

1 Run
=====

This run judged the layout of commit 659e102: the frozen RTL on the fixed
outline, with the global-route adjustments that remove the overflow at the
mouth of engine 1's bank channel, and the testbench with ``test=lockstep``.
The whole sign-off run took 49 minutes with 8 cores and wrote
``runs/signoff.csv`` (``--record``). The project's own checks of the final
layout ran on the same layout and on this run's parasitics and grid report,
and each was run on its bad input by ``make check_faults_final``.

2 Results
=========

Twenty-nine checks passed. The record check failed only because the pending
list still held its row while the run wrote the record. The row was then
removed, and the run of section 4 signed the layout off. The verdict line of
this run read as follows.

::

   SIGNOFF FAIL sargasso_xch (not signed off): 29 passed; failed: record;
   not applicable: frozen, rebuilt, levels, faults
   fail pending/*: nothing fails under the pending row sargasso_xch:record

Slack in every mode and corner is given in the following table.

=======  ==============  ===============  ==============
Mode     Corner          Setup (ns)       Hold (ns)
=======  ==============  ===============  ==============
func     slow            +0.576           +0.173
func     typical         +1.098           +0.113
func     fast            +1.395           +0.051
shift    slow            +5.093           +0.173
shift    typical         +7.182           +0.114
shift    fast            +7.367           +0.051
capture  slow            +5.093           +0.173
capture  fast            +7.367           +0.051
=======  ==============  ===============  ==============

No endpoint fails, so the total negative slack is 0 in every mode. The worst
functional setup end (+0.576 ns) is the scan input of a flop of engine 0's
even bank, fed by scan lockup latch ``scan_lockup_1_0``. Functional mode
holds ``scan_en`` low, and the scan input stays timed inside the flop. The
worst path of functional data runs through engine 0's subtractor, from ring
slot ``slot_b[12]`` to ``delay_low[31]`` (+0.618 ns). The worst hold end is
engine 2's ring SRAM input from ``current_stamp[10]`` at the fast corner
(+0.051 ns). The layout picture of the README is that of this layout. The
other
main figures, beside those of the run on the fixed outline before the
routing change, are given in the following table.

==================================  ====================  ====================
Figure                              Fixed outline run     This run
==================================  ====================  ====================
Global-route overflow               2                     0
Router violations, DRC, LVS         0, clean, clean       0, clean, clean
Clock latency, skew (func, slow)    1.83 ns, 0.825 ns     1.83 ns, 0.834 ns
Port skew                           0.789 ns              0.789 ns
Clock slew (typical)                56.3 ps               56.9 ps
Power, burst window                 111.8 mW              111.9 mW (58.9 SRAM)
Static IR drop, burst window        0.33%                 0.33% (4.0 mV)
Utilization                         53.1%                 53.1%
Mutants, all and control            25 of 30, 20 of 20    27 of 30, 20 of 20
Coverage, lines and branches        100%, 98.0%           100%, 98.0%
Throughput                          499.98, none lost     499.98, none lost
==================================  ====================  ====================

The own checks gave the results below.

=====================  ==============================================  ========
Check                  Result                                          Verdict
=====================  ==============================================  ========
scan-sim-final         4 chains, 7,692 flops, 7,724 bits compared      pass
xcheck                 no unknown control output after reset           pass
check_utilization      53.12%, square                                  pass
check_insertion        2.084 ns latest, 3.5 ns limit                   pass
check_current_density  32.8% of the LEF limit, Metal1 rail             pass
check_idle_power       2.100 mW idle, 36.853 mW burst, 5.7%            pass
=====================  ==============================================  ========

On their bad inputs the checks failed as follows: a tied scan link gave 541
bit errors, an engine clock gate held open raised idle power to 27.4%, a
scaled grid segment read 4,654% of the limit and a stray one was refused,
a resistive clock pad net gave 4.834 ns of insertion, and a widened core was
found not square at 50.2%.

3 Hold cells and bank channels
==============================

Hold repair after the tree added 693 cells (387 ``sg13g2_dlygate4sd3_1``,
100 ``dlygate4sd2_1``, 40 ``dlygate4sd1_1`` and 166 buffers), mostly on the
driven SRAM input pins. The bank channels hold 46,042 to 46,416 um2 of cells
in 63,135 um2 each, 72.9 to 73.5%. In the routed scan-input report, every
scan input reaches its first flop through delay cells, with 1.5 to 1.9 ns of
hold slack in shift mode at the slow corner, and ``scan_en`` has its own
buffer tree.

4 Sign-off of the same layout
=============================

After the pending list was emptied, ``make signoff`` ran the whole sign-off
command and then the own checks on the same layout, at commit df10383, in 53
minutes. Every check passed, and the figures equal those above within the
record's 2%. The verdict line read as follows.

::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS sargasso_xch: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

The own checks printed the lines below.

::

   PASS scan shift: 4 chains, 7692 flops, 7724 bits compared, 0 errors, 0 file errors
   XCHECK PASS
   PASS utilization 53.12% (cells 849090 um2, macros 729067 um2, core 1723.68 x 1723.68 um)
   PASS insertion_delay latest 2.084 ns, limit 3.5 ns, 8 gate groups, 0 over
   PASS current_density worst 32.78% of LEF limit on Metal1 VSS at (2116.64, 1254.96), pads 11.94%, allowed under 70%
   PASS idle_power: idle 2.100 mW, burst 36.853 mW, ratio 5.7% (limit 15%)

5 Not run or open
=================

The sign-off power check reads 52.9 mW of standard-cell power in the burst
window and the own idle-power check 36.9 mW, with equal SRAM power. The pin
activities agree (the clock pin of a pipeline flop toggles 2.66e8 times a
second in both), and the difference lies in the flops' clock-pin internal
power, about 5.7 against 2.8 uW for a flop with a static input. The Liberty
tables of these flops are conditional on the pin states, and the two power
engines evaluate them differently. Which is closer was not settled. The
idle ratio compares two windows read by the same engine.

The strict antenna deck of the kit was not run on this GDS, and the LVS of
the sign-off command takes the SRAMs, pads and bond pads as black boxes.
