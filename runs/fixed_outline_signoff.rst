.. ============================================================================
.. fixed_outline_signoff.rst: whole sign-off run on the fixed outline
.. ============================================================================

=======================================
Whole sign-off run on the fixed outline
=======================================

1 Run
=====

The frozen RTL, with clock gates on the port FIFOs, was synthesized (36,208
logic cells) and laid out on the fixed outline of the design specification,
section 5 (1,723.68 um core, 2,510 um die). Each signal port had one pin shape
on Metal5, and the metal fill placed bars and squares around real outlines
only. The whole sign-off run took 46 minutes with 8 cores. The project's own
checks of the final layout were then run on the same layout and on the
sign-off run's parasitics and grid report.

2 Results
=========

Twenty-six checks passed. The failures were the stale pending rows of routing
and drc, whose checks now pass, and the mutant check. The main figures are
given in the following table, beside those of the first whole sign-off run.

==================================  ==================  ==================
Figure                              First run           This run
==================================  ==================  ==================
Core side, utilization              1,784.16 um, 49.6%  1,723.68 um, 53.1%
Setup slack, func, slow corner      +0.694 ns           +0.569 ns
Hold slack, worst                   +0.046 ns           +0.049 ns (fast)
Setup slack, shift and capture      +5.09 ns            +5.08 ns
Clock latency, skew (func, slow)    1.77 ns, 0.885 ns   1.83 ns, 0.825 ns
Port skew                           0.768 ns            0.789 ns
Power, burst window                 118.4 mW            111.8 mW
Static IR drop, burst window        0.35%               0.33% (4.0 mV)
Router violations                   DRT-0302 stop       0
DRC                                 M2Fil.h to M5Fil.h  clean
LVS                                 clean               clean
Mutants, all and control            26 of 30, 20 of 20  25 of 30, 20 of 20
==================================  ==================  ==================

The worst setup path runs from the pair 2 readout's odd-bank read flag to
the odd bank's address register (+0.569 ns), and the worst hold path lies
inside the pair 2 odd bank's write stage at the fast corner (+0.049 ns).
In every mode the hold margin is the same path.

The own checks gave the results below.

=====================  =======================================  ========
Check                  Result                                   Verdict
=====================  =======================================  ========
scan-sim-final         4 chains, 7,692 flops, 7,724 bits        pass
xcheck                 no unknown control output after reset    pass
check_utilization      53.12%, square                           pass
check_insertion        2.075 ns latest (engine 0), 3.5 ns       pass
check_current_density  32.8% of the LEF limit (Metal1 rail)     pass
check_idle_power       2.10 mW idle, 36.84 mW burst, 5.7%       pass
=====================  =======================================  ========

3 Causes and fixes
==================

The mutant check caught 25 of 30 where 26 are needed. The draw moved with the
new FIFO clock gates, and its new mutant 5 takes the reset off the arrival
stamps of port A's FIFO. A stamp is written when the synchronized write
pointer passes its entry, before the head can read it, so the reset value
does not reach a pin. The other survivors are those of the first run. Better
tests for them are listed in the verification plan, section 5.

The current-density check first failed on 818 segments of the grid report
that matched no grid wire. They run inside decap and flop cells from the rail
to the node where the analyzer feeds the cell. Segments on Metal1 with both
ends inside standard cells are now counted as the cells' own metal, and the
check still fails on a segment that lies outside the cells.

The layout of this run had an overflow of one track on Metal3 and one on
Metal5 at global route, at the west mouth of engine 1's bank channel, which
detailed routing cleared. The global-route adjustments of both layers were
lowered afterwards, and the next layout routes with no overflow.

4 Not run
=========

The sign-off power check reads 52.8 mW of standard-cell power in the burst
window, and the own idle-power check 36.8 mW on the same window, with the
same SRAM power (58.9 mW). The difference was not traced here. The ratio of
the own check compares two windows read by the same method.
