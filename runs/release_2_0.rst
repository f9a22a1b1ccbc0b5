.. ============================================================================
.. release_2_0.rst: release 2.0 from a clean checkout
.. ============================================================================

==========================
Release 2.0
==========================

1 Run
=====

Release 2.0 is commit c6d1c3f. It was cloned into a new checkout whose
``build/`` pointed at an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there with 8 cores: synthesis to GDS, the
sign-off command with the release bars, and every own check. ``make
handoff`` followed in the same checkout. The CI run of the same commit
(``.ci/run`` with an empty ``HOME`` in another clean clone, at low priority
beside the release run) passed in 15 minutes. The run times are given in
the following table.

==========================================================  ==========  ===========
Step                                                        Time        Verdict
==========================================================  ==========  ===========
``make signoff SIGNOFF_FLAGS=--release``                    71 min      SIGNOFF PASS, own checks pass
``make handoff``                                            20 s        every view and both reports
``.ci/run``                                                 15 min      5 passed, 0 failed
==========================================================  ==========  ===========

The final DEF of the clean checkout is equal to that of the recorded run
in the working checkout (SHA-256 30a8b008fd8456af), whose figures
``runs/signoff.csv`` holds, and to the DEF that the committed picture
names.

2 Verdicts
==========

The release run printed the lines below.

::

   SIGNOFF PASS sargasso_xch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS scan shift: 4 chains, 9388 flops, 9420 bits compared, 0 errors, 0 file errors
   XCHECK PASS
   PASS utilization 53.05% (cells 953469 um2, macros 972090 um2, core 1905.12 x 1905.12 um)
   PASS insertion_delay latest 2.243 ns, limit 3.5 ns, 11 gate groups, 0 over
   PASS current_density worst 52.95% of LEF limit on Metal1 VSS at (2298.07, 1300.32), pads 18.70%, allowed under 70%
   PASS idle_power: idle 1.575 mW, full load 24.965 mW, ratio 6.3% (limit 15%), burst 35.542 mW, ratio 4.4%

The sign-off command noted that the kit's extra DRC rules were not run,
because the release has over 10,000 cells, and that the twelve bench runs
took more than the 40 s it asks for (section 3 of the verification plan
gives the cause).

3 Release 1.0 against release 2.0
=================================

The figures of both releases are given in the following table, each from
its release run and own checks. The clock and hold-cell figures of 1.0 come
from the clock report run on the layout of 1.0 with the report scripts of
2.0.

=========================================  ==========================  ==========================
Figure                                     1.0 (three pairs)           2.0 (four pairs)
=========================================  ==========================  ==========================
Setup, func, slow corner                   +0.702 ns, TNS 0            +0.647 ns, TNS 0
Hold, worst (fast corner)                  +0.044 ns                   +0.043 ns
Scan shift and capture, output setup       +4.886 ns                   +4.391 ns
Throughput                                 499.98, none lost           499.98, none lost
Insertion delay, slow corner               2.191 ns                    2.243 ns
Core, utilization                          1,723.68 um, 53.17%         1,905.12 um, 53.05%
Die                                        2,510 um (6,300,100 um2)    2,692 um (7,246,864 um2)
Static IR drop at peak (estimate)          0.33% (112.0 mW)            0.32% (126.8 mW)
Current density                            44.9% (Metal1 rail)         53.0% (Metal1 rail)
Idle against full load                     5.6%                        6.3%
Idle, full load, burst (standard cells)    1.99, 35.67, 37.00 mW       1.58, 24.97, 35.54 mW
DRC, LVS, antenna                          clean                       clean
Mutants                                    27 of 30, 20 of 20          27 of 30, 18 of 20
Coverage, lines and branches               100%, 99.5%                 100%, 99.7%
Cells at synthesis (registers and logic)   36,552                      33,255
Registers                                  7,692                       9,388
Clock gates (block, register)              11, 0                       12, 187
Routed standard-cell area                  850,750 um2                 953,469 um2
SRAMs                                      9                           12
Hold cells: SRAM, port capture, other      789, 57, 79 (925)           1,038, 59, 140 (1,237)
=========================================  ==========================  ==========================

The skew of each core gate group at the slow corner is given in the
following table, in ns, with the number of clock pins behind the group.
The pins behind a register gate count in the group of its block gate.

===============================  ==================  ==================
Group                            1.0                 2.0
===============================  ==================  ==================
Engine 0                         0.289 (1,609)       0.294 (1,609)
Engine 1                         0.203 (1,609)       0.326 (1,609)
Engine 2                         0.273 (1,609)       0.285 (1,609)
Engine 3                         --                  0.328 (1,609)
Register file                    0.100 (773)         0.210 (865)
Merge                            0.010 (133)         0.092 (133)
FIFO A read side                 0.017 (240)         0.200 (255)
FIFO B read side                 0.022 (240)         0.113 (255)
Timestamp and flush counters     (ungated)           0.006 (12), 0.013 (32)
Ungated                          0.097 (133)         0.323 (59)
All core groups                  0.380 (6,346)       0.383 (8,047)
===============================  ==================  ==================

Full-load power fell by 30% with the register gates, and idle power by
21%, so the idle ratio rose from 5.6% to 6.3%, as the design specification,
section 2.4, expects. The skew inside a group grew where its registers now
hang below register gates of their own, while the skew across all groups
stayed at 0.38 ns. Hold cells grew with the fourth pair's 137 + 2 x 52
SRAM inputs, and 1,038 of the 1,237 sit at SRAM inputs.

4 Hand-off
==========

``make handoff`` wrote the views and both reports into ``build/handoff/``,
and its picture check passed (``doc/layout_routed.png`` names the DEF of
this layout). Its manifest, with the size in bytes and the first 16 digits
of each SHA-256 sum, is given in the following table.

======================================  ===========  ================
View                                    Bytes        SHA-256
======================================  ===========  ================
``sargasso_xch.gds``                    167,491,926  7fb0910a5826e115
``sargasso_xch.v``                        7,218,373  a5c6dad777feef22
``sargasso_xch_pg.v``                     8,603,469  1dbab6718ad4f965
``constraints/capture.sdc``                   1,937  c6d2e701485b2e08
``constraints/common.sdc``                      733  4b0f8f00450f4919
``constraints/crossings.sdc``                 3,951  c8c416a1c46af8a0
``constraints/func.sdc``                      3,039  4d741dc1ecaae216
``constraints/shift.sdc``                     1,721  b65c78aae56a30ef
``sargasso_xch.lef``                         23,470  c7ca9cc615d329ef
``sargasso_xch_slow_1p08V_125C.spef``    82,385,188  7fb17800f584f2e0
``sargasso_xch_typ_1p20V_25C.spef``      82,415,712  c735fa33ff889ed1
``sargasso_xch_fast_1p32V_m40C.spef``    82,424,959  224725d79b99c964
``sargasso_xch_func.sdc``                   181,280  dcdb979e55b06580
``sargasso_xch_shift.sdc``                   11,334  3f63ddd5d5fdf6b8
``sargasso_xch_capture.sdc``                 11,334  84588e5e108bb12c
``sargasso_xch_slow_1p08V_125C.lib``        129,771  391db88211bb7929
``sargasso_xch_typ_1p20V_25C.lib``          131,372  1e8bc7bf90e6d4d3
``sargasso_xch_fast_1p32V_m40C.lib``        130,018  9bf7a5554a1894c3
``sargasso_xch_grid.rpt``                     4,925  386d818990d198e0
``sargasso_xch_idle_power.rpt``                 916  6c87db59a5a4eb2f
======================================  ===========  ================

The grid report gives the drop of VDD as 0.297% (3.57 mV) and of VSS as
0.318% (3.81 mV) at peak, with the five worst spots of each rail. The idle
figure gives 1.575 mW idle, 24.965 mW at full load and 35.542 mW in the
burst.

``make check_faults_handoff`` then stopped the hand-off on each of its five
bad inputs, each for its own reason: a sign-off report of another layout,
an old current-density report, a missing idle row, a missing idle report,
and a picture stamped with another file's sum. A first attempt ran it
beside ``make check_faults_final`` and ``make clock_report`` in the same
build folder, and it stopped on a race of two makes over one stamp file
before any check; it passed when run alone. ``make check_faults_final``
saw each own check fail on its bad input: scan shift through a broken link
(662 errors), idle power with every clock gate of engine 0 held open (27
gates, 36.5% of full load), a scaled and a stray grid current, a slow clock
net (insertion 5.322 ns) and a widened core (not square, 50.41%).

5 Not run
=========

The strict copy of the kit's antenna deck was run once by hand on the
closure GDS of 1.0 and not on the layout of 2.0. LVS and DRC take the SRAMs,
pads and bond pads as black boxes. The gate-level runs use the cell models
without delays. The equivalence check covers the functional mode and leaves
out the scan outputs, which the scan shift simulation covers. Clocking the
SRAMs early, to cut the hold cells at their inputs, was not tried.
