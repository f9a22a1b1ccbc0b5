.. ============================================================================
.. release_2_1.rst: release 2.1 from a clean checkout
.. ============================================================================

===========
Release 2.1
===========

1 Run
=====

Release 2.1 is commit c25eae3, a functional ECO on the routed layout of
release 2.0 (run record ECO of release 2.1). It was cloned into a new
checkout whose ``build/`` pointed at an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there with 8 cores: synthesis of 2.0 to GDS,
the check that its final DEF is that of release 2.0, the patched copy, its
synthesis, the ECO and its GDS, the sign-off command with the release bars on
both configurations, and every own check on the ECO layout. ``make handoff``
followed in the same checkout. The CI run of the same commit (``.ci/run``
with an empty ``HOME`` in another clean clone, at low priority beside the
release run) is given with it. The run times are given in the following
table.

==========================================================  ==========  ===============================
Step                                                        Time        Verdict
==========================================================  ==========  ===============================
``make signoff SIGNOFF_FLAGS=--release``                    133 min     SIGNOFF PASS twice, own checks
                                                                        pass
``make handoff``                                            22 s        every view and both reports
``make check_antenna_strict``                               35 min      no marker
``.ci/run``                                                 20 min      8 passed, 0 failed
==========================================================  ==========  ===============================

2 Verdicts
==========

The release run printed the lines below.

::

   SIGNOFF PASS sargasso_xch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sargasso_xch_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS scan shift: 4 chains, 9388 flops, 9420 bits compared, 0 errors, 0 file errors
   XCHECK PASS
   XCHECK PASS
   PASS utilization 53.09% (cells 954763 um2, macros 972090 um2, core 1905.12 x 1905.12 um)
   PASS insertion_delay latest 2.251 ns, limit 3.5 ns, 11 gate groups, 0 over
   PASS current_density worst 52.98% of LEF limit on Metal1 VSS at (2298.07, 1300.32), pads 18.70%, allowed under 70%
   PASS idle_power: idle 1.576 mW, full load 24.998 mW, ratio 6.3% (limit 15%), burst 35.573 mW, ratio 4.4%

The first XCHECK line is the four-state bench on the patched RTL and the
second the same bench on the final netlist of the ECO, which read the ID as
0x58434802. The final DEF of release 2.0 in this checkout was that of
release 2.0 byte for byte (``build/flow/final.def: OK``), and the ECO's
final DEF has the SHA-256 sum 6d36585f0bdabea7, the same as in the working
checkout whose figures ``runs/signoff.csv`` holds and whose DEF the committed
picture names. The ECO's frozen figures were 209 cells added, 65 removed,
none resized or moved and 562 nets rerouted, within its goals. Both mutant
checks left mutants 4, 6, 25 and 95 (27 of 30 and 19 of 20), and coverage
read 100% of lines and 99.7% of branches in both. The sign-off command noted
that the kit's extra DRC rules were not run, because the release has over
10,000 cells, and that the twelve bench runs took more than the 40 s it asks
for (167 s for the ECO's). ``make check_faults_eco`` stopped on a start DEF
with one line added and on a patch whose context no longer matches.

3 Limiting paths
================

The limiting setup path of each mode and the worst hold path of each corner
of the ECO layout are given in the following table, from the sign-off
command's timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``
of the ECO configuration). Shift and capture give the same paths.

========  ======  =======  =========  ==================================================
Mode      Check   Corner   Slack      Path
========  ======  =======  =========  ==================================================
func      setup   slow     +0.647 ns  ``u_engine[0].u_bank_odd.s4_addr[5]`` to
                                      ``u_engine[0].u_bank_odd.s4_data[3]``
shift     setup   slow     +1.983 ns  ``u_engine[1].u_bank_odd.busy`` to ``status[0]``
func      hold    slow     +0.127 ns  ``u_engine[2].u_bank_even.s4_data[14]`` to
                                      ``B_DIN[14]`` of its SRAM
func      hold    typical  +0.106 ns  ``u_engine[0].u_scan.g_queue[1].entry[5][1]`` to
                                      ``A_ADDR[1]`` of pair 0's odd bank SRAM
func      hold    fast     +0.043 ns  the same path as at the typical corner
========  ======  =======  =========  ==================================================

The functional setup limit is the same-bin forward of the histogram loop
that the requirements name as a risk: the write address of stage 4 is
compared with the address in stage 2, and the saturating increment and its
select follow. The slack and the path are those of release 2.0, because
the ECO did not touch it. The lines below are from the slow corner's report.

::

   2.4802 v u_core.u_engine[0].u_bank_odd.s4_addr[5]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   3.1384 v hold16135/X (sg13g2_dlygate4sd3_1)
   3.5984 v _32710_/X (sg13g2_xor2_1)
   4.2749 ^ _32716_/Y (sg13g2_nor2_2)
   7.2437 ^ _32851_/Y (sg13g2_nor2_2)
   8.3903 ^ u_core.u_engine[0].u_bank_odd.s4_data[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   9.0378   data required time
   0.6475   slack (MET)

In shift and capture mode, release 2.0 was limited by ``errors[0]`` to
``status[1]`` at +4.391 ns. In release 2.1 ``status[0]`` is decoded from the
busy flags of the merge, the engines and the banks across the core, and that
path to the pad sets the limit at +1.983 ns against the 28 ns output budget
of the tester. The hold limits at every corner lie at SRAM inputs, as in
release 2.0, where most hold cells sit. The lines below are the end of the
fast corner's worst hold path.

::

   1.2713 ^ hold17134/X (sg13g2_buf_1)
   1.2719 ^ u_core.u_engine[0].u_bank_odd.u_sram.u_macro/A_ADDR[1] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.8967 ^ u_core.u_engine[0].u_bank_odd.u_sram.u_macro/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.3282    1.2290   library hold time
             0.0429   slack (MET)

4 Strict antenna deck
=====================

``make check_antenna_strict`` ran the stricter copy of the kit's antenna
deck once on the GDS of the release run (SHA-256 31084493ea53189e), in
2,117 s on one core with 4.8 GB. It found no marker in any of its 31 rules. The worst ratio that the router's
antenna model gives on the same layout is 199.41 of 200 (99.7%), the
cumulative Metal3 ratio of net ``net9153`` at the D pin of
``u_engine[1].u_scan.ring_data[26]``, a net of release 2.0 that the ECO did
not reroute. The summary caught a planted marker
(``FAIL strict antenna deck: 1 markers``). In the release checkout that case
stopped the summary with an error instead, because the planted item's own
category element has no name; the summary of commit 7b656b1 counts only named
rules and was run again on the same report. A first attempt on an earlier ECO
layout lost its report, because the deck wrote it relative to the GDS folder,
and the target now gives both paths in full.

5 Release 2.0 against release 2.1
=================================

The figures of both releases are given in the following table, each from
its release run and own checks.

=========================================  ==========================  ==========================
Figure                                     2.0                         2.1 (ECO)
=========================================  ==========================  ==========================
Setup, func, slow corner                   +0.647 ns, TNS 0            +0.647 ns, TNS 0
Hold, worst (fast corner)                  +0.043 ns                   +0.043 ns
Scan shift and capture, output setup       +4.391 ns (``status[1]``)   +1.983 ns (``status[0]``)
Throughput                                 499.98, none lost           499.98, none lost
Insertion delay, slow corner               2.243 ns                    2.251 ns
Core, utilization                          1,905.12 um, 53.05%         1,905.12 um, 53.09%
Die                                        2,692 um (7,246,864 um2)    2,692 um (7,246,864 um2)
Static IR drop at peak (estimate)          0.32% (126.8 mW)            0.32% (126.8 mW)
Current density                            53.0% (Metal1 rail)         53.0% (Metal1 rail)
Idle against full load                     6.3%                        6.3%
Idle, full load, burst (standard cells)    1.58, 24.97, 35.54 mW       1.58, 25.00, 35.57 mW
DRC, LVS, antenna                          clean                       clean, strict deck no marker
Mutants                                    27 of 30, 18 of 20          27 of 30, 19 of 20
Coverage, lines and branches               100%, 99.7%                 100%, 99.7%
Routed standard-cell area                  953,469 um2                 954,763 um2
Wire length                                3,437,787 um                3,475,942 um
Cells added, removed by the ECO            --                          209, 65
Hold cells: SRAM, port capture, other      1,038, 59, 140 (1,237)      1,038, 59, 140 (1,237)
=========================================  ==========================  ==========================

The ECO kept the slack of every functional path of 2.0, since each net that
it reads feeds it through a buffer of its own. The new decode of
``status[0]`` sets the limit in shift and capture mode, well inside the
tester's budget. It added no hold cell, so 1,038 of the 1,237 hold cells
still sit at SRAM inputs (E4). The 2.0 column gives the release run of 2.0;
with the cases of F1, the mutant check of the 2.0 configuration in this run
caught 19 of 20 in control logic as well.

6 Hand-off
==========

``make handoff`` wrote the views of the ECO layout and both reports into
``build/handoff/`` in 22 s, and its picture check passed
(``doc/layout_routed.png`` names the ECO's final DEF). Its manifest, with the
size in bytes and the first 16 digits of each SHA-256 sum, is given in the
following table. The LEF abstract and the source constraints are byte for
byte those of release 2.0.

========================================  ===========  ================
View                                            Bytes  SHA-256
========================================  ===========  ================
``sargasso_xch.gds``                      167,864,044  31084493ea53189e
``sargasso_xch.v``                          7,234,048  73cb2aab663f88ff
``sargasso_xch_pg.v``                       8,623,464  71d94a367ed32da3
``constraints/capture.sdc``                     1,937  c6d2e701485b2e08
``constraints/common.sdc``                        733  4b0f8f00450f4919
``constraints/crossings.sdc``                   3,951  c8c416a1c46af8a0
``constraints/func.sdc``                        3,039  4d741dc1ecaae216
``constraints/shift.sdc``                       1,721  b65c78aae56a30ef
``sargasso_xch.lef``                           23,470  c7ca9cc615d329ef
``sargasso_xch_slow_1p08V_125C.spef``      83,259,894  ed42ea856ba2d8cd
``sargasso_xch_typ_1p20V_25C.spef``        83,290,348  6957933a328f1c7f
``sargasso_xch_fast_1p32V_m40C.spef``      83,300,388  ca2233d8907ff45c
``sargasso_xch_func.sdc``                     181,280  dcdb979e55b06580
``sargasso_xch_shift.sdc``                     11,334  3f63ddd5d5fdf6b8
``sargasso_xch_capture.sdc``                   11,334  84588e5e108bb12c
``sargasso_xch_slow_1p08V_125C.lib``          129,759  568ba70beeb0721b
``sargasso_xch_typ_1p20V_25C.lib``            131,345  ec0ba4c96372feee
``sargasso_xch_fast_1p32V_m40C.lib``          130,024  6f907acf3d444f74
``sargasso_xch_grid.rpt``                       4,957  d2c78962cc9b9c35
``sargasso_xch_idle_power.rpt``                   928  c6461ab299bcd9c2
========================================  ===========  ================

The grid report gives the drop of VDD as 0.297% (3.57 mV) and of VSS as
0.318% (3.81 mV) at peak, with the five worst spots of each rail. The idle
figure gives 1.576 mW idle, 24.998 mW at full load and 35.573 mW in the
burst. ``make clock_report`` on the ECO layout counted 1,237 hold cells, of
which 1,038 sit at SRAM inputs, 59 at port capture flops and 140 elsewhere,
as in release 2.0.

``make check_faults_final`` then saw each own check fail on its bad input
(240 s): scan shift through a broken link (662 errors), idle power with every
clock gate of engine 0 held open (27 gates, 36.4% of full load), a scaled and
a stray grid current, a slow clock net (insertion 5.330 ns), the four-state
bench on a final netlist whose ``status[0]`` pad has its core pin open
(``XCHECK FAIL status = 0z at 120.0 ns``) and a widened core (not square,
50.44%). ``make check_faults_handoff`` stopped the hand-off on each of its
five bad inputs, each for its own reason.

7 Not run
=========

The strict antenna deck is not part of ``make signoff`` and was run once, as
section 4 gives. LVS and DRC take the SRAMs, pads and bond pads as black
boxes. The gate-level runs use the cell models without delays. The
equivalence check covers the functional mode and leaves out the scan
outputs, which the scan shift simulation covers. Clocking the SRAMs early,
to cut the hold cells at their inputs, was not tried.
