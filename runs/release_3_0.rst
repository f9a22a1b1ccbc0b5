.. ============================================================================
.. release_3_0.rst: re-spin of release 3.0 and its release run
.. ============================================================================

===========
Release 3.0
===========

1 Cause and plan
================

Release 2.1 was signed off as an ECO on the routed layout of 2.0. Its clock
report gave 1,038 of its 1,237 hold cells at SRAM inputs, because the
balanced tree clocked each SRAM at about the latency of the registers that
launch into it (offsets of -0.05 to +0.23 ns at the slow corner), while the
SRAM inputs hold 0.8 to 1.0 ns there. Its limiting setup path passed a 0.66 ns
delay cell on a register's output stem (``hold16135``), its worst antenna
ratio stood at 99.7% of the limit, and it had no spare cells. Release 3.0
takes the function of 2.1 into the RTL sources and rebuilds the chip on the
same outline, pads and constraints, with the SRAM clocks scheduled early
(design specification, section 7.3), hold repaired at the endpoints (section
7.4), bridges that keep antenna ratios 15% under their limit, and spare
cells (section 12).

2 Development runs
==================

Each idea was judged at the clock tree stage on the hold need before repair
and the hold cells that the repair added, and routed once it held there. The
runs are given in the following table. Figures at the tree stage use
estimated wires, and routed figures the flow's extraction. The hold cells
are counted by endpoint class (SRAM inputs, port capture flops, other).

========================================  ===================  ================  ==================  ====================
Run                                       Hold before repair   Hold cells        Setup after repair  Note
                                          (worst, total, ns)   (SRAM, all)       (slow, ns)
========================================  ===================  ================  ==================  ====================
balanced tree, as 2.1                     --                   909, 1,007        +0.52               tree stage
trunk buffer beside the gate, leaf        -0.299, -4.1         480, 574          +0.73               tree stage
buffer beside each SRAM
leaf fed two tree levels below the gate   -0.299, -3.5         231, 350          --                  tree stage
leaf fed one tree level below the gate    -0.299, -3.4         58, 165           +0.47               tree stage
(kept)
repeaters every 450 um on that branch     -0.299, -7.5         396, 474          +0.64               dropped: later
                                                                                                     SRAM clock
hold repair keeps 0.75 to 0.90 ns of      --                   58, 170           +0.77               tree stage
setup slack
hold repair at the endpoints, tool's      --                   46, 224           +0.75 routed        one hold miss at
repair for what is left                                                                              -0.052 routed
spare cells, hold ECO on the extracted    --                   21, 254           +0.80 routed        trial 1 layout
routes
hold margins 0.05 and 0.15 ns, ECO to     --                   8, 126            +0.81 routed        release layout
0.04 ns
========================================  ===================  ================  ==================  ====================

The worst hold miss before repair at the slow corner (-0.299 ns) is the port A
data capture against its 1.0 ns minimum input delay, and does not move with
the SRAM clocks. With the SRAM leaf fed two tree levels below the gate, the
SRAM data inputs still missed hold at the fast corner, where the offset was
only 0.27 ns on the worst path. Feeding the leaf one level below the gate
moved the SRAM clocks about 0.1 ns earlier at both corners. Repeaters on the
1,100 to 1,450 um run from the gate to the SRAMs made the SRAM clock later,
not earlier, because at these lengths the buffer delays outweighed the wire
they saved.

The tool's hold repair put its delay cells on the stems of the register
file's configuration outputs, which also feed the carry chains of the engines'
relative-time adders. The worst setup path after repair then ran through
them (``cfg_offset[97]`` to ``relative_high[31]`` through ``hold17140``,
+0.471 ns at the tree stage against +0.683 ns before the hold repair). The
repair now puts one ``sg13g2_dlygate4sd1_1`` a round on the pin of each
endpoint that misses, where that endpoint's setup slack stays above 1.60 ns.
The lines below show the path on the layout of trial 1, and on the release
layout its worst setup slack at the slow corner is +0.924 ns with no hold
cell.

::

   0.732  u_core.u_regs.cfg_offset[96]$_DFF_PN0_/Q -> u_core.u_engine[3].u_scan.relative_high[31]$_DFF_PN0_/D  hold17141 hold17142
   0.924  u_core.u_engine[1].u_scan.delay_high[2]$_DFF_PN0_/Q -> u_core.u_engine[1].u_scan.relative_high[31]$_DFF_PN0_/D

On the layout with endpoint repair, one scan-data input of the port A FIFO's
pointer synchronizer, fed straight from its pad, missed hold by 0.052 ns at
the slow corner after extraction, though the estimates had given it more than
its margin. A hold ECO stage on the extracted routed database now places a
delay cell at every endpoint under 0.04 ns with all other cells locked and
routes the changed nets again. On the release layout it placed two cells.

Whole sign-off run 1 (``build/signoff/trial1``, the layout of trial 1 without
spare cells) passed 29 checks and failed ``record`` on
``excepted_endpoints``: 529 against the 527 of the run table of 2.1. The run
with the spare cells (trial 2) passed the structure, placement, crossings,
antenna, equivalence, RTL, electrical, slack, constrained and clock checks
with ``--only``, and its standard-cell area read 955,918 um2, above the
954,763 um2 of 2.1. Taking the hold margins from 0.10 to 0.05 ns at the tree
and route stages and from 0.25 to 0.15 ns from the input pads, with the hold
ECO mending what they leave, took 126 hold cells off and the area to
953,601 um2. Sizing down for area and power (``repair_timing
-recover_power``) saved nothing and was taken back by the tool, and placing
the spare cells after the setup repair and a setup margin of -0.3 ns at
placement both added area.

The record of ``runs/signoff.csv`` was renewed by ``signoff run --record
--only size,routing,power,ir,grid,slack,exceptions,sdc,constrained,clocks,
electrical,corners,parasitics,placement,structure`` on the release layout
(commit af7447b), which gave 15 checks passed and 13 figures written.

3 Release run
=============

Release 3.0 is commit c05d633. It was cloned into a new checkout whose
``build/`` pointed at an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there with 8 cores: synthesis to GDS, the
sign-off command with the release bars and every own check. ``make handoff``,
``make check_faults_final`` and ``make check_faults_handoff`` followed in the
same checkout, and the strict antenna deck ran on a copy of its GDS. The run
times are given in the following table.

==========================================================  ==========  ===============================
Step                                                        Time        Verdict
==========================================================  ==========  ===============================
``make signoff SIGNOFF_FLAGS=--release``                    71 min      SIGNOFF PASS, own checks pass
``make handoff``                                            19 s        every view, both reports and
                                                                        the spare list
``make check_antenna_strict``                               39 min      no marker in 31 rules
``make formal_mutants`` (working checkout, same RTL)        152 s       survivors proved, 91 refuted
``.ci/run`` (clean clone of c05d633, empty environment)     16 min      5 passed, 0 failed
==========================================================  ==========  ===============================

The release run printed the lines below.

::

   SIGNOFF PASS sargasso_xch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS scan shift: 4 chains, 9388 flops, 9420 bits compared, 0 errors, 0 file errors
   XCHECK PASS
   XCHECK PASS
   PASS utilization 53.06% (cells 953601 um2, macros 972090 um2, core 1905.12 x 1905.12 um)
   PASS insertion_delay latest 2.492 ns, limit 3.5 ns, 10 gate groups, 0 over
   PASS current_density worst 53.04% of LEF limit on Metal1 VSS at (2201.21, 1315.44), pads 18.65%, allowed under 70%
   PASS idle_power: idle 1.574 mW, full load 25.024 mW, ratio 6.3% (limit 15%), burst 35.485 mW, ratio 4.4%
   PASS hold cells: sram 8, port_capture 54, other 66, total 128 (bounds 100 at SRAM inputs, 350 in all)
   PASS antenna margin: worst 84.8% of the limit, 0 ratios over 90%
   PASS spares

The final DEF has the SHA-256 sum f32bdbf4fe9a8b5f, the same as the layout
of the record run and of the committed picture. Both goals of the
configuration passed: the standard-cell area of 953,601 um2 is below 2.1's
954,762 um2 bound, and the functional setup slack at the slow corner is
+0.913 ns against at least +0.647 ns. The mutant check left mutants 4, 6, 25
and 95 (27 of 30 and 19 of 20), coverage read 100% of lines and 99.7% of
branches, the kit's extra DRC rules were not run (the command's choice over
10,000 cells), and the twelve bench runs took more than the 40 s that the
command asks for. The hold ECO placed two delay cells on the extracted
routes.

4 Release 2.1 against release 3.0
=================================

The figures of both release runs are given in the following table.

=========================================  ===================  ===================
Figure                                     2.1                  3.0
=========================================  ===================  ===================
Setup, func, slow corner                   +0.647 ns            +0.913 ns
Setup, shift and capture, slow corner      +1.983 ns            +3.139 ns
Hold, worst (fast corner)                  +0.043 ns            +0.048 ns
Insertion delay, slow corner               2.251 ns             2.492 ns
Utilization                                53.09%               53.06%
Standard-cell area                         954,763 um2          953,601 um2
Spare and tie cells in it                  --                   10,070 um2
Saving apart from the spare cells          --                   11,232 um2
Hold cells (SRAM, port capture, other)     1,237 (1,038, 59,    128 (8, 54, 66)
                                           140)
Hold cells on the 100 worst setup paths,   3 (``hold16135``     1 (at a scan-data
slow corner                                on the limit)        endpoint)
Idle, full load, standard cells            1.576, 24.998 mW     1.574, 25.024 mW
Idle ratio                                 6.3%                 6.3%
Sign-off power in the burst                126.8 mW             126.7 mW
Static IR drop at peak                     0.32%                0.33%
Current density                            52.98%               53.04%
Worst antenna ratio of the routed layout   99.7% (199.41)       84.8% (169.7)
Mutants, coverage                          27/30, 19/20,        27/30, 19/20,
                                           100%, 99.7%          100%, 99.7%
=========================================  ===================  ===================

The 2.1 figures are those of its release run, and its hold cells on the 100
worst setup paths and its SRAM offsets below come from ``make
clock_report`` run in the working checkout on its final DEF and the SPEF of
its release run. The full-load standard-cell power is 0.026 mW (0.1%) above
that of 2.1, so the re-spin's goal of no more than 2.1 is missed. The clock
taps of the four engines, whose branches now run 1,100 to 1,450 um to the
SRAM leaf buffers, carry 0.19 to 0.23 pF each in the typical SPEF against
about 0.07 pF for a tap of the same level elsewhere, about 0.6 pF in all,
which switches with the engines' clock and is the likely cause. One SRAM
branch for each engine in place of three would take most of that wire out,
at one buffer stage of offset. It was not tried in this release.

5 SRAM clock offsets
====================

The offset of each SRAM is its gate group's mean register latency less its
own clock latency, from ``make clock_report`` with the SPEF of the release
run, one corner in each session. The ranges over the twelve SRAMs are given
in the following table, against the plan of the design specification,
section 7.3, and the same figures on the 2.1 layout.

=========  =========  ===============  ===============  =============  =============  ==============
Corner     Plan (ns)  2.1 offset       3.0 offset       3.0 worst      Setup into an  Read paths,
                                                        hold into an   SRAM, worst    2.1 against 3.0
                                                        SRAM           (2.1 / 3.0)
=========  =========  ===============  ===============  =============  =============  ==============
slow       >= 0.80    -0.05 to +0.23   0.90 to 1.14     +0.185         1.97 / 1.73    0.96-1.27 /
                                                                                      1.62-2.35
typical    >= 0.45    -0.03 to +0.15   0.56 to 0.72     +0.099         4.07 / 3.90    3.55-3.80 /
                                                                                      3.96-4.46
fast       >= 0.30    -0.02 to +0.11   0.37 to 0.48     +0.048         5.26 / 5.13    5.00-5.09 /
                                                                                      5.27-5.51
=========  =========  ===============  ===============  =============  =============  ==============

Every SRAM is at or above the plan at each corner. The SRAM clocks arrive
1.23 to 1.50 ns after the pad at the slow corner, against 2.26 to 2.49 ns for
the registers of their engines. The offset spends 0.24 ns of the worst setup
slack into an SRAM (control inputs) and gives the read paths 0.6 to 1.1 ns.

6 Limiting paths
================

The limiting setup path of each mode and the worst hold path of each corner
are given in the following table, from the sign-off command's timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``). Shift and capture give
the same paths.

========  ======  =======  =========  ==================================================
Mode      Check   Corner   Slack      Path
========  ======  =======  =========  ==================================================
func      setup   slow     +0.913 ns  ``scan_lockup_2_1`` (SPI domain) to the scan-data
                                      pin of ``u_engine[1].u_bank_even.s4_data[5]``
shift     setup   slow     +3.139 ns  ``u_engine[2].u_bank_odd.busy`` to ``status[0]``
func      hold    slow     +0.115 ns  ``porta_data[0]`` to ``u_rx_a.data_q[0]``
func      hold    typical  +0.100 ns  ``u_engine[0].u_scan.current_stamp[18]`` to the
                                      ring SRAM of engine 0
func      hold    fast     +0.048 ns  the same path
========  ======  =======  =========  ==================================================

The first functional data path follows at +0.924 ns
(``u_engine[1].u_scan.delay_high[2]`` to ``relative_high[31]``, no hold
cell). The worst hold path at the fast corner runs from a scan flop of engine
0 to the ring SRAM's ``A_DIN[50]``, as the lines below of ``hold.rpt`` show.

::

     8   34.7697    0.0334    0.0680    0.9023 ^ clkbuf_leaf_70__00833_/X (sg13g2_buf_4)
                    0.0335    0.0015    0.9038 ^ u_core.u_engine[0].u_scan.current_stamp[18]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
     3   16.4188    0.0549    0.1498    1.0537 ^ u_core.u_engine[0].u_scan.current_stamp[18]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                    0.0732    0.0012    1.0549 ^ u_core.u_engine[0].u_ring.u_macro/A_DIN[50] (RM_IHPSG13_1P_64x64_c2_bm_bist)

The one hold cell on the 100 worst setup paths at the slow corner is
``hold_end16929``, on the scan-data pin of ``s4_data[5]``, the endpoint of
the limiting path above. That pin needs it for the functional hold check
from the SPI domain's lockup latch, and it shares no stem with another path.

7 Spare cells, antennas and property checks
===========================================

``make check_spares`` found 74 clusters and 814 cells named ``spare_*`` (592
spare cells and 222 tie cells), every cluster whole, every input tied, no
output, scan or clock connection, every cell within 37.6 um of its cluster's
middle and every row point within 150 um of a cluster (worst 145.1 um on the
trial layout of the same plan). The hand-off list holds the 814 cells.
``make check_antenna_margin`` read 606,760 ratios and a worst of 169.7 of 200
(84.8%). The strict antenna deck on a copy of the release GDS (equal byte for byte)
gave no marker in its 31 rules in 2,320 s, and its planted marker case
failed as it must. Its ratio report on the release DEF gave a worst of
169.56 of 200 (84.8%), on ``u_core.u_regs.cfg_offset[95]``. The property checks of
the surviving mutants are given in the verification plan, section 9.

8 Bad inputs
============

``make check_faults_final`` caught every bad input of the own checks in the
release checkout, the new ones included: a plan of the SRAM offsets raised by
1 ns (every SRAM below it at the slow corner), the hold-cell counts of 2.1,
an antenna ratio raised to 195 of 200, and a final DEF with one spare cluster
taken out. ``make check_faults_handoff`` caught its five cases. The two runs
took 256 s and 3 s.

9 Not run or open
=================

- The full-load power goal of the re-spin is missed by 0.026 mW (section 4).
- One hold cell lies on the 100 worst setup paths at the slow corner
  (section 6).
- The spare plan takes 1.8% of the cells, not the 1% asked for, at the 150 um
  reach (design specification, section 12.2).
- The ECO scripts do not yet map a change onto the spare cells.
- The sign-off power over-count stays a ``tool:`` row, SRAMs, pads and bond
  pads are black boxes in DRC and LVS, and the kit's extra DRC rules were not
  run.
