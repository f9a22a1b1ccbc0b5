.. ============================================================================
.. release_5_0.rst: power recovery of release 4.0, and its release run
.. ============================================================================

===========
Release 5.0
===========

1 Cause and plan
================

Release 5.0 keeps the function, registers, ID (0x58434803), pins, pad ring,
die and core outline and both speed grades of release 4.0, and lowers its
power. The instrument head runs on bus power, and 4.0 closed its timing with
margin, so the RTL was re-opened for power alone and the layout re-spun from
it. The lock is that of 4.0 (the testbench and model of 3.1 and the limits of
both grades, with the cell-area goal of 982,200 um2), and ``signoff lock``
passed before any change.

The targets of 5.0 are judged by the project's own power check
(``make check_idle_power``) at the bench's clocks and the typical corner:
full-load standard-cell power at most 85% of 4.0's, full-load power of
standard cells and SRAMs at most 90% of 4.0's, idle standard-cell power not
above 4.0's and at most 15% of full load, and the burst not above 4.0's in
standard cells and in total. Every other target of both grades holds as in
4.0.

2 Baseline
==========

The power check gained a breakdown by unit and by kind before any change
(commit c227eaa). Clock tree cells are found backward from the register,
latch and SRAM clock pins through clock inputs alone. The clock-pin part of
a register is its internal power with every other pin held still after the
window's power is taken, and the rest of the register is its data part.
Logic cells of the flat netlist take the unit of the cells that they drive.
The check reads the final netlist under the workload run, the final DEF and
the typical SPEF of the sign-off run.

On the 4.0 release layout (final DEF ee95ef2f1cc281e4, SPEF of the 4.0
release run) the check reproduced 1.760 mW idle and 25.294 mW full load of
standard cells. The check changed twice after that (the targets, and the
leakage by class), and its final form (commit 292258e) read the same
figures on the 4.0 layout and failed both full-load targets. Its whole
report, with every unit by kind in each window, is kept in
``runs/power_4_0.txt``. Its figures by kind are given in the following table, in mW.

================  ======  =========  =======
Kind              Idle    Full load  Burst
================  ======  =========  =======
Clock tree cells  1.104   11.956     16.269
Register clocks   0.292   8.953      12.841
Register data     0.201   2.304      3.532
Logic             0.163   2.081      3.181
Ring SRAMs        0.000   1.663      15.982
Bank SRAMs        0.001   1.612      62.513
Pads              0.104   0.100      0.097
Standard cells    1.760   25.294     35.823
Total             1.866   28.669     114.416
================  ======  =========  =======

Clock tree and register clock pins were 73% of the standard-cell power at
full load. The clock tree by gate group and the registers of highest power
at full load read as follows.

- The trees below the four engine gates drew 2.62, 2.18, 2.21 and 2.11 mW,
  and the scans' register clock pins 1.70, 1.51, 1.51 and 1.51 mW, although
  only engine 0 did any work (its ring SRAM drew 1.29 mW, the others
  0.12 mW each).
- 612 flops of each engine took every edge of its gate. The register groups
  of highest power were the ring words of the four engines (64 bits, 0.173
  mW of clock against 0.014 to 0.034 mW of data each), then the front, the
  current and newest stamps, the front bound, slot A, the previous delay and
  each bank's SRAM word, each about 0.087 mW of clock.
- Each port FIFO's register clock pins drew 0.40 mW, most of it the 16
  arrival stamps of 12 bits below the read gate, which opens in most cycles
  at full load.
- The trunk from the ``clk_core`` pad to the block gates drew 0.745 mW in
  every window, and the trees of both port clocks 0.29 mW.

3 Causes and fixes
==================

Each fix below names the breakdown rows that call for it. All three went
into one run, and the placement of that run was judged with the power check
and the timing of both grades. A second placement from commit c1d48c8, which
holds the first two fixes alone, separates the third. The figures at
placement use estimated wires and ideal clocks, so the clock tree's own
share appears only after the tree is built. The savings are given in the
following table, in mW of standard-cell power at full load.

==============================================  ==================  ===========  ============
Fix                                             Rows                Placement    Release run
==============================================  ==================  ===========  ============
Gates on the held words of engines and banks    engines and their   5.49         10.33, with
(commit 0025341)                                gate trees                       the third
Gate for each FIFO arrival stamp (c1d48c8)      FIFOs and their     0.44         0.66
                                                read-gate trees
Engine gate opens for its own events (1861ca5)  engines and their   1.14         with the first
                                                gate trees
All changes, standard cells                     all                 7.10         10.99
==============================================  ==================  ===========  ============

At placement the engine rows (scan, banks and the gate trees of all four
engines) read 12.49 mW for 4.0, 7.00 mW with the first two fixes and
5.85 mW with all three, and the FIFO rows 1.57, 1.12 and 1.14 mW. In the
release run the engine rows fell from 19.36 to 9.03 mW and the FIFO rows
from 1.98 to 1.32 mW. No run separates the first and third fix after
routing.

The words of the first fix and the early conditions of their gates are
given in the design specification (section 2.4). Words whose load
condition settles late keep their load multiplexer behind a gate that opens
on a superset of their loads, taken from registers, so no latency changes.
The range end is recomputed from the configuration in every cycle, and its
gate opens only while the sum differs from the register. The stamps of the
second fix load only in the cycle when their entry arrives, and lose their
load multiplexer. The third fix rests on the engine's own rules: an event of
neither channel only matters to a ring that holds stops, through the flush
check, or to a waiting flush, so an idle engine whose ring is empty takes
no clock for it.

The engines' SRAM clocks stop with their gates too, so the ring SRAMs of
engines 1 to 3 fell from about 0.125 to 0.095 mW each and their even banks from
0.039 to 0.021 mW (SRAMs at full load 3.274 mW in 4.0, 3.129 mW in 5.0).

No SRAM access was found that the function lets go. A ring word is written
once for each stop and read once for each two entries that a start scans,
from the word below the mirror. A bank is read and written once for each
increment, and a read whose address matches a write in flight in S2 to S4
is forwarded, but in the burst each bank cycles through eight addresses, so
such a read is never three or fewer slots behind. Chip select is low in every
cycle without an access, and the SRAMs' typical Liberty gives no clock
energy then.

4 RTL freeze
============

The first attempt met every target at placement. The own check on the placed
netlist of 4.0 read 0.606 mW idle, 15.945 mW full load and 23.200 mW burst;
on the first 5.0 placement it read 0.624, 8.843 and 20.163 mW. Functional
setup at placement was +0.484 ns at 6.667 ns with ideal clocks (4.0:
+0.499 ns). The RTL was frozen there. The placed figures by kind are given
in the following table, in mW at full load.

================  ======  ======
Kind              4.0     5.0
================  ======  ======
Clock tree cells  2.431   1.341
Register clocks   9.104   3.300
Register data     2.354   2.096
Logic             2.057   2.107
Standard cells    15.945  8.843
================  ======  ======

Synthesis gives 33,588 cells (9,390 registers and 24,198 logic cells) with
319 clock gates, against 34,184 cells and 199 gates in 4.0. 8,579 of the
9,390 registers stand behind a register gate (4.0: 6,203).

5 Power of release 5.0
======================

The own power check of the release layout (final DEF 45f9a2246728c420,
typical SPEF of the sign-off run) read 1.714 mW idle, 14.302 mW full load and
31.914 mW burst of standard cells, and passed every target. Its whole report
at commit 292258e, on the same layout, is kept in ``runs/power_5_0.txt``. Its figures by
kind are given in the following table, in mW, beside those of 4.0.

================  ======  ======  =========  =========  =======  =======
Kind              Idle    Idle    Full load  Full load  Burst    Burst
                  4.0     5.0     4.0        5.0        4.0      5.0
================  ======  ======  =========  =========  =======  =======
Clock tree cells  1.104   1.023   11.956     6.848      16.269   15.117
Register clocks   0.292   0.295   8.953      3.246      12.841   9.850
Register data     0.201   0.201   2.304      2.057      3.532    3.504
Logic             0.163   0.195   2.081      2.151      3.181    3.443
Ring SRAMs        0.000   0.000   1.663      1.572      15.982   15.982
Bank SRAMs        0.001   0.001   1.612      1.557      62.513   62.514
Pads              0.104   0.097   0.100      0.094      0.097    0.092
Standard cells    1.760   1.714   25.294     14.302     35.823   31.914
Total             1.866   1.813   28.669     17.525     114.416  110.501
================  ======  ======  =========  =========  =======  =======

The targets of the check are given in the following table, in mW. The
figures are compared as printed, to the microwatt. On the 4.0 layout the
same check failed both full-load targets, as it must.

====================  =======  =======  =======  =======
Target                5.0      Limit    4.0      Verdict
====================  =======  =======  =======  =======
Full load             14.302   21.500   25.294   met
Full load with SRAMs  17.431   25.712   28.569   met
Idle                  1.714    1.760    1.760    met
Burst                 31.914   35.823   35.823   met
Burst with SRAMs      110.409  114.319  114.319  met
====================  =======  =======  =======  =======

Idle is 12.0% of full load (limit 15%) and 5.4% of the burst. Idle moved
little, because the block gates above the new gates were already closed
there. It is the clock trunk from the pad to the block gates (0.625 mW,
4.0: 0.745 mW), the port clock trees (0.33 mW), the port capture flops and
the FIFO pointers. The ratio rose from 7.0% because full load fell.

The units at full load are given in the following table, in mW of standard
cells, clock tree included where it is a unit's own gated tree.

=====================================  ============  ============
Unit                                   4.0           5.0
=====================================  ============  ============
Engine 0, scan and banks with tree     6.16          4.63
Engines 1 to 3, each, with tree        4.34 to 4.46  1.41 to 1.52
Port FIFOs, both, with read gates      1.98          1.32
Clock trunk from the pad               0.74          0.63
Register file with its tree            0.78          0.77
Merge with its tree                    0.57          0.58
=====================================  ============  ============

The largest register groups at full load are now the flush timer (32 bits,
0.18 mW, which counts in every cycle between events), the front of engine
0, the merge's bus word and the port capture registers, each under 0.08 mW.
Leakage is 0.107 mW in the standard cells and 0.0015 mW in the SRAMs (own
check at commit 292258e, same layout). The 150 MHz figures, everything but
leakage times 1.125, are 1.915, 16.076 and 35.889 mW of standard cells in
the three windows, and 19.702 mW in all at full load (integration notes,
section 3.2).

The sign-off command's power check read 120.32 mW in the burst (4.0:
126.94 mW), of which 78.50 mW SRAMs and 0.09 mW pads, so 41.74 mW of
standard cells against 31.91 mW by the own check. The row of
``signoff/pending`` that lists this over-count as a fault of the command
(``tool:``) was tried again on this run and stays.

6 Spare flops (J1)
==================

Each spare flop keeps a leaf buffer of its own, now with its input on the
cluster's tie cell, and the clock gate of the spares and its branch of 43
buffers are gone (design specification, section 12). The clock tree stage
printed 74 leaves on tie cells of their clusters and a largest distance of
15.8 um from a flop to its leaf, and ``make check_spares`` passed.

``make eco_spare_trial`` took one spare flop on a copy of the routed 5.0
layout. The flop nearest the core centre, ``spare_36_dfrbp_1``, took the
clock of its nearest register, ``u_core.u_fifo_b.rd_data[6]``: its leaf's
input moved to the tap ``clknet_0__01022_`` (``sg13g2_buf_16``, 7 to 8
loads, below the FIFO's head gate) with 70.0 um of added wire, within the
driver's reach of 330 um. The ECO reported no cell added, removed or moved,
two nets rerouted (the tap and the tie net) and no antenna violation, and
its last round found no setup or hold miss. The sign-off command's frozen
check on the trial's DEF passed 7 of 7 items against the release DEF, with
base layers, ports, pins, pin order, outline and clock tree kept and only
the taken flop excepted: cells added 0, removed 0, resized 0, moved 0, nets
rerouted 3 (bound 4). The flop's clock at each corner, on the trial's
extracted wires, is given in the following table, as the latest rising
arrival in ns and the slew in ps, against the 53 registers below the same
tap and the 8 registers of the branch nearest to the flop (within 93 um).

=======  ==============  =============  ===============  ================
Corner   Flop            Tap registers  Nearest 8        Flop against the
         arrival, slew   (mean)         (mean)           nearest 8
=======  ==============  =============  ===============  ================
slow     2.343, 37       2.352          2.362            -19 ps
typ      1.492, 24       1.494          1.504            -12 ps
fast     0.999, 17       0.999          1.007            -8 ps
=======  ==============  =============  ===============  ================

With the flop running, ``make eco_spare_trial_power`` read 1.714 mW idle,
14.304 mW full load and 31.916 mW burst, against 1.714, 14.302 and
31.914 mW for the release layout, so the started flop and leaf draw 2 uW at
full load. In 4.0 any change that took a spare flop would have opened the
gate of all spares, 1.36 mW. The trial is not released, and its folder
(``build/eco_trial``) is not part of the hand-off.

7 Units (J3)
============

``make unit_report`` gives each unit's registers and the logic that feeds
them alone, with its box, its inner box (5th to 95th percentile of x and y)
and the wire of the nets that its cells drive. The merge now has a region at
the core centre and the readout's gather and read register one below the
SPI block, and each pair's part of the readout joins its banks. The figures
of the routed 4.0 and 5.0 layouts are given in the following table (wire in
mm, inner box in um).

===============  ===============  ========  ===============  ========
Unit             4.0 inner box    4.0 wire  5.0 inner box    5.0 wire
===============  ===============  ========  ===============  ========
scan, engine 0   686 x 208        270.7     680 x 204        294.1
scan, engine 1   676 x 200        280.4     680 x 204        280.6
scan, engine 2   683 x 208        278.3     682 x 208        303.7
scan, engine 3   675 x 208        287.2     673 x 208        295.3
banks, engine 0  743 x 91         138.0     584 x 64         100.3
banks, engine 1  740 x 83         136.3     589 x 64         94.1
banks, engine 2  722 x 72         134.7     587 x 64         98.7
banks, engine 3  741 x 250        142.3     584 x 64         98.0
merge            387 x 91         44.6      195 x 136        36.0
readout gather   75 x 1,482       53.4      236 x 1,523      102.3
readout, whole   766 x 1,546      281.4     1,384 x 1,561    372.0
===============  ===============  ========  ===============  ========

The banks with their readout parts fell from about 138 to 98 mm of wire
each, and the merge from 44.6 to 36.0 mm. The gather now drives the response
register from the SPI block, so the four 32-bit buses from the pairs to it
are long, which raised the readout's wire. Those buses carry data only
during histogram reads between acquisitions, and the readout drew 0.08 mW at
full load. Each scan unit stands in its region along its ring's pin edge,
because the ring's 64 data, 64 mask and 64 output pins span its 784 um
width. Its wire rose by 0 to 9% with the new gates and their enables, and
its clocks now stop with its words. On the release layout the 4.0 limit
path, ``fifo_read_ptr[0]`` to ``front_bound`` of engine 0, runs 829 um with
+1.011 ns at 6.667 ns. The limit of 5.0, ``front[1]`` to ``slot_a_valid`` of
engine 0, runs 966 um through 31 stages with +0.741 ns: the event control
of a scan unit still spans its band (``make path_classes`` on the final
layout with the slow SPEF of the 150 MHz recording run). A band that is
narrower than the ring would lengthen the 192 wires to the ring's pins, and
was not tried.

8 Bench of the 150 MHz grade (J2)
=================================

``tests/fast_grade_tb.sv`` streams both ports at full rate with 8.889 ns
forwarded clocks into the core at 6.667 ns and compares every counter and
all 2,048 bins with the model (verification plan, section 11). On the 5.0
RTL it sent and took 7,000 events, dropped none, found no bin that differs
and measured 499.95 events per 1,000 core cycles. ``make
check_faults_fast_grade`` runs it with the core at 7.5 ns, slower than four
core cycles for each port event: the ports dropped 97 and 105 events, 74
bins differed and the bench failed, as it must. CI runs ``make
bench_fast_grade``.

9 Timing
========

The limiting setup path of each mode at the slow corner and the worst hold
path of each corner are given in the following table for both grades, from
the recording runs of the release layout. The 150 MHz configuration also
times its mode ``bench`` at the bench's clocks.

==============  =========  =====  =========  ==========================================================
Grade           Check      Mode   Slack      Path
==============  =========  =====  =========  ==========================================================
150 MHz         setup      func   +0.742 ns  ``u_engine[0].u_scan.front[1]`` to ``slot_a_valid``
150 MHz         setup      bench  +1.575 ns  the same path at 7.5 ns
150 MHz         setup      shift  +4.633 ns  ``u_readout.u_pair[3].select_data[13]`` to ``scan_out[2]``
150 MHz         setup      capt.  +4.633 ns  the same path
133.3 MHz       setup      func   +1.575 ns  ``u_engine[0].u_scan.front[1]`` to ``slot_a_valid``
133.3 MHz       setup      shift  +4.633 ns  ``u_readout.u_pair[3].select_data[13]`` to ``scan_out[2]``
133.3 MHz       setup      capt.  +4.633 ns  the same path
both, slow      hold       func   +0.066 ns  ``portb_data[1]`` to ``u_rx_b.push_data[19]`` (SCD)
both, slow      hold       shift  +0.245 ns  ``u_engine[1].u_scan.mask_high`` to the ring's ``A_BM[50]``
both, typical   hold       all    +0.115 ns  ``framing_last[1]`` to ``u_regs.overflows[63]`` (SCD)
both, fast      hold       all    +0.042 ns  ``framing_last[1]`` to ``u_regs.overflows[63]`` (SCD)
==============  =========  =====  =========  ==========================================================

The new gate enables are short decodes of registers and take no path near
the limit. Functional setup at 150 MHz rose from +0.683 to +0.742 ns. The
limiting path of 4.0 now has +1.00 ns. The insertion delay rose from 2.502
to 2.707 ns (limit 3.5 ns), because the words behind the new gates are one
gate deeper. Hold repair placed 221 cells (14 at SRAM inputs, 101 at port
capture flops, 41 at scan-data pins for shift, 65 other), against 105 in
4.0 (5, 64, 35 and 1), within the bounds of 100 at SRAM inputs and 350 in
all. The rise was not traced to its cause: the port capture flops, where
most of it lies, have no new gate. Every SRAM keeps its planned clock offset
(``make check_hold_cells``).

10 Release run
==============

The release run was made from a clean clone of commit 3dbd189 with an empty
build folder: ``make signoff SIGNOFF_FLAGS=--release`` on 8 cores took 143
minutes. Its final DEF (SHA-256 beginning 45f9a2246728c420) is identical to
that of the recording runs, the own checks of section 5 and the committed
picture. The verdicts are given in the following table.

==========================  ===============================================================
Run                         Result
==========================  ===============================================================
``sargasso_xch_150``        SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels and
                            faults not applicable); record matched, goals passed (cell
                            area 967,190 um2 against 982,200, die area, throughput)
``sargasso_xch``            SIGNOFF PASS, 30 checks passed, record matched, goals passed
DRC                         591 rules and density, 0 markers; black boxes not checked
                            inside, 808 markers inside them not counted, the kit's extra
                            rules not run
LVS                         0 opens, 0 shorts, 189,818 instances, 47,432 nets and 46 ports
Equivalence                 9,394 of 9,394 registers' next states, clocks, resets and
                            3,576 macro inputs proved, with ``scan_en`` and ``test_mode``
                            at 0
Mutants, coverage           28 of 30, 18 of 20 (survivors 4, 28, 91, 98); 100% of lines,
                            99.5% of branches
scan-sim-final              4 chains, 9,390 flops, 0 errors
xcheck, xcheck-final        no control output unknown after reset
check_utilization           53.43%
check_insertion             2.707 ns
check_current_density       45.31% at 133.3 MHz, 50.98% at 150 MHz
check_idle_power            idle 1.714, full load 14.302, burst 31.914 mW, ratio 12.0%,
                            every 5.0 target met
check_hold_cells            14 at SRAM inputs, 221 in all
check_antenna_margin        84.8%
check_spares                74 free spare flops, leaves tied low, largest 15.8 um
==========================  ===============================================================

The strict copy of the kit's antenna deck ran once on the release GDS
(SHA-256 beginning 2f48dca325989e58), with no marker in its 31 rules and a
worst router ratio of 169.67 of 200 (84.8%), in 1,938 s. Its planted marker
was caught. It had given the same on the GDS of the working build of the
same DEF.

``make handoff`` at 3dbd189 stopped on the idle figure: its reader took the
target line "burst with SRAMs", which the power check of 5.0 prints, for the
burst row of the window table ("could not convert string to float:
'with'"). Commit 37cfb39 makes the reader take each window's first row
only. On the same build, at 37cfb39, ``make handoff`` wrote every view in
6 s: the GDS, both netlists, the LEF, a SPEF of each corner, and for each
grade the SDC of three modes and the Liberty of three corners, each written
in a session of its own, with the grid report, the idle figure and the list
of 814 spare cells, and its picture check passed.
``make check_faults_final`` (3 min 48 s) and ``make check_faults_handoff``
caught every bad input, the new free spare flop with a running clock among
them (``leaf_tied``).

The landing checks (``.ci/run``, empty ``HOME``, clean clone) passed 7 of 7
at 292258e in 16.3 minutes, niced beside the release run, and at a88c414 in
16.2 minutes alone on the machine.

11 Not run or open
==================

The following was not run or is open in release 5.0.

- The sign-off command's power check counts the clock-pin power of every
  scan flop twice (41.7 against 31.9 mW of standard cells in the burst), a
  fault of the command that stays listed in ``signoff/pending``.
- LVS and DRC take the SRAMs, pad cells and bond pads as black boxes, and the
  kit's extra DRC rules were not run, the command's choice for a design of
  over 10,000 cells.
- Mutants 4, 28, 91 and 98 survive the sign-off mutant check. ``make
  formal_mutants`` proves each equal to the unmodified unit at its outputs
  (28 s), which is no test of the chip's pins.
- No run separates the engine word gates from the engine gate's new enable
  after routing. Their savings at placement are 5.49 and 1.14 mW.
- Hold repair placed 221 cells against 105 in 4.0, within the bounds, and
  the rise was not traced to its cause.
- The ungated core clock has taps only near the control block, so only two
  spare clusters can take it within the reach of its drivers, and a spare
  flop is on no scan chain.
- The bench of the 150 MHz grade runs on the RTL alone and leaves resets,
  framing errors, saturation, the flush and a silent port to the locked
  bench at its own clocks. The 150 MHz power figures are scaled, not
  simulated.
- The twelve runs of the locked bench take 207 s against 135 s in 4.0,
  because of the added clock gates, and the mutant check grows with them.
- No SRAM access was found that the function lets go, so SRAM power fell by
  4% (3.274 to 3.129 mW at full load) through the engine gates alone.
- The scan units keep their bands along the rings' pin edges, and the
  limiting path of each grade runs 966 um inside engine 0's scan unit.
- Noticed and left alone: ``tests/check_insertion.tcl`` calls
  ``get_property`` on a pin for its instance, which the installed OpenROAD
  rejects. It runs under the layout tool in ``make``, where it passes.
