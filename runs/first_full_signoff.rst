.. ============================================================================
.. first_full_signoff.rst: first whole sign-off run of the routed chip
.. ============================================================================

================================
First whole sign-off run
================================

1 Run
=====

The routed chip of the three-pair trial netlist (clock trees, hold repair in
all three modes, detailed routing with no router violation, seal ring and
fill) was copied to a snapshot folder and judged by the whole sign-off run
with 8 cores. It took 43 minutes, most of it in DRC. Three configuration
faults were then mended and their checks run again on the same layout with
``--only structure,crossings,sdc,power,ir``.

2 Results
=========

Twenty-four checks passed in the whole run: design, size, bench, coverage,
mutants, gatesim, equiv, rtl, placement, macros, grid, antenna, parasitics,
power, ir, lvs, corners, slack, clocks, electrical, constrained, exceptions,
goals and lock. The main figures are given in the following table.

==================================  ===================================
Figure                              Value
==================================  ===================================
Setup slack, func, slow corner      +0.694 ns
Hold slack, worst (func, fast)      +0.046 ns
Setup slack, shift and capture      +5.09 ns (slow)
Clock latency, skew (func, slow)    1.77 ns mean, 0.885 ns
Port skew                           0.768 ns
Clock slew (typical)                54.65 ps
Power, burst window                 118.4 mW (58.9 mW in the SRAMs)
Static IR drop, burst window        0.35% (4.2 mV), limit 1.6%
Utilization                         49.6% of a 1,784.16 um core
Mutants                             26 of 30, 20 of 20 in control logic
==================================  ===================================

The checks that failed, and what followed, are listed below.

- structure: the five scan lockup latches were not listed. They are now
  allowed with their reason, and the check passed on the same layout.
- sdc: capture mode had no clock period or port budget. The scan clock and
  the tester budgets of shift now apply to capture too, and the check passed.
- crossings: no crossing was listed. Every crossing now has its scheme. The
  frame capture from the SPI register is listed as scheme other, because its
  qualifier is a synchronized pin, and the chip reset's paths through the
  test-mode bypass gates are listed as other with their reason. The check
  then passed except for that frame entry, which was changed afterwards and
  has not been run again.
- routing: the router's checker stopped on two pin shapes for each signal
  port (DRT-0302), and 42 port shapes lie on TopMetal2 at the bond pads.
- drc: the metal density rules M2Fil.h to M5Fil.h failed in eight or nine
  core windows of 800 x 800 um. A later fill of Metal1, Metal4 and Metal5
  mended those layers in the density check, and Metal2 and Metal3 still
  missed by up to 1.4 points. Every other DRC rule passed, and the markers
  where the kit's bond pads meet their I/O cells were noted and not counted.
- record: no row exists yet.

The whole run used the average power of the whole workload run (6.9 mW). The
power check now reads the bright-source burst, which gives the 118.4 mW and
the IR drop above.

3 Not run
=========

The whole run was not repeated after these changes. The scan-shift
simulation, the current-density check and the idle-power ratio have not
been run on this layout.
