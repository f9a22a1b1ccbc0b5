.. ============================================================================
.. release_4_0.rst: 150 MHz speed grade re-spun from RTL, and its release run
.. ============================================================================

===========
Release 4.0
===========

1 Cause and plan
================

Release 4.0 is a speed grade of the release 3.1 function. The core clock runs
at 150 MHz (6.667 ns) and both forwarded port clocks at 112.5 MHz (8.889 ns),
so the core clock stays four times each port's event rate and every cycle
ratio of 3.1 holds. The control clock, scan shift, pad ring, pins, outline,
function and ID (0x58434803) are those of 3.1. The base layers are re-spun
from RTL, and the one layout is signed off twice: against the limits of the
133.3 MHz design (``signoff/sargasso_xch.toml``) and against those of the
grade (``signoff/sargasso_xch_150.toml``).

The lock of 4.0 holds the testbench and model of 3.1 and the limits of both
grades. Its commit (877c69f) also folds the RTL and constraint patches of 3.1
into ``rtl/`` and ``constraints/``, so that the sources are those of 3.1, and
takes the ECO patches, configuration and make targets out of the tree.
``signoff lock`` passed, and the bench passed on the 3.1 sources (three
checks, 499.98 events per 1,000 cycles, none lost).

2 Constraints of both grades (I2)
=================================

``constraints/func.sdc`` reads the core and port clock periods from
``CORE_PERIOD_NS`` and ``PORT_PERIOD_NS``. Each sign-off configuration sets
them as variables of its functional mode, and the flow builds at the
grade's values. Every crossing bound follows the core period, the period of
the fastest clock that a crossing meets, and the scan-data bounds of 3.1 are
in the constraints from synthesis on. The bounds of both grades are given in
the following table.

===============================================  =============  ==========  ==========
Bound                                            Rule           133.3 MHz   150 MHz
===============================================  =============  ==========  ==========
``rst_n`` to every domain                        1 x core       7.5 ns      6.667 ns
Synchronizer inputs                              2/3 x core     5.0 ns      4.444 ns
``spi_cs_n`` to its core synchronizer            40 ns + above  45.0 ns     44.444 ns
FIFO words, SPI frame, response, soft resets     1 x core       7.5 ns      6.667 ns
Scan data across domains, from a register        1 x core       7.5 ns      6.667 ns
Scan data across domains, from a pad             core + 4.5 ns  12.0 ns     11.167 ns
===============================================  =============  ==========  ==========

The early sign-off run of each configuration on the first placed design of
the grade read 25 exceptions on 543 endpoints in both, with 84.5 ns of
maximum delays in the 133.3 MHz configuration and 81.7 ns in the 150 MHz
one, and passed ``sdc``, ``constrained`` and ``exceptions``.

3 Timing at 150 MHz
===================

The 3.1 sources were synthesized at the grade's clocks (34,184 cells: 9,390
registers and 24,794 logic cells, without buffers, ties and pads) and placed
with scan flops, clock gates, OCV and uncertainty in. ``make path_classes``
sorts the 200 worst functional setup paths at the slow corner, one per
endpoint, by cause: a pad or port at an end (port), an SRAM pin at an end
(sram), a capture clock more than 150 ps before the launch clock (skew), more
than 600 um of wire (distance), and the rest (depth). The classes of each
stage are given in the following table, with the count and the worst slack
in ns.

=====================================  ===========  ===========  ===========  ===========  ===========
Stage (run)                            port         sram         skew         distance     depth
=====================================  ===========  ===========  ===========  ===========  ===========
First placement, ideal clocks          0            200, +0.499  0            0            0
Clock tree, first 150 MHz run          0            8, +0.991    22, +0.824   126, +0.807  44, +0.774
Clock tree, release layout             0            4, +0.942    15, +0.873   129, +0.822  52, +0.791
Final, extracted, 100 worst            0            1, +0.861    16, +0.737   68, +0.682   15, +0.929
=====================================  ===========  ===========  ===========  ===========  ===========

With ideal clocks the 200 worst paths are all SRAM reads (ring or bank
``A_DOUT`` to the first register), because ideal clocks leave out the early
SRAM clocks of the SRAM clock schedule. The placed slack of +0.499 ns is
7.5% of the period to spare, so the RTL was frozen at that placement with no
change, and its outline is that of 3.1. Once the tree is built every class
meets 6.667 ns by more than 0.77 ns, so no class called for an RTL, floorplan
or schedule change for timing. The changes of 4.0 below serve power, the
spare plan and hold. The last row reads the final database with the slow
corner's parasitics of the 150 MHz recording run. Its worst path,
``u_engine[0].u_scan.fifo_read_ptr[0]`` to ``front_bound[29]`` at +0.682 ns,
has 22 stages and 823 um of wire inside the scan unit of engine 0.

4 Changes of the layout
=======================

4.1 SRAM clock branches (H3)
----------------------------

Each SRAM's leaf buffer takes the nearer of the nets one and two levels
below its block gate, measured as the distance to that net's nearest pin,
and an SRAM whose offset one level deeper falls below the plan (0.80 ns slow,
0.30 ns fast, in the clock tree session) goes back to one level. On the
release layout 9 of the 12 SRAMs take the deeper net: engine 1's ring was
nearer its net one level down, and engine 1's two banks went back at 0.695
ns. The H3 figures, from the typical parasitics and the activity of the
133.3 MHz recording run by the same script as in 3.1, are given in the
following table.

=================================================  ==============  ==============
Nets (typical corner)                              3.0             4.0
=================================================  ==============  ==============
12 SRAM leaf nets                                  0.044 pF        0.042 pF
                                                   0.023 mW        0.023 mW
Tap nets feeding the leaves                        4 nets,         4 nets,
                                                   0.860 pF        0.676 pF
                                                   0.198 mW        0.168 mW
Share of the tap wire that serves only the SRAMs   0.499 pF        0.308 pF
                                                   0.096 mW        0.059 mW
SRAM branch nets together (leaves and taps)        0.904 pF        0.717 pF
                                                   0.221 mW        0.190 mW
=================================================  ==============  ==============

4.2 Spare flops (I1)
--------------------

The free core clock reaches only the registers near the control block. On
release 3.0 it had 12 leaves with 37 free loads for 74 spare flops, which
stood a median 517 um and at most 1,548 um from the nearest of them, so
moving the flops to those leaves would have broken the 150 um reach of the
spare plan. Every spare flop now gets a leaf buffer of its own beside it,
fed from the output of a clock gate of the spares beside the root buffer,
whose enable is tied low. The tree builder balances that branch with the
others. The bound of 30 um comes from the leaf's slew and skew budget
(design specification, section 12.1), and on the release layout the largest
spare-flop-to-leaf distance is 14.4 um (``spare_65_dfrbp_1``). With the
gate's enable set to 1 in a timing session on the final database and the
slow corner's parasitics of the 150 MHz recording run, that flop's clock pin
has 37.1 ps of slew, the worst spare flop 38.8 ps, and the spare flops' clock
arrivals lie between 2.128 and 2.330 ns, inside the range of the other gate
groups.

A first version fed the own leaves from the root net, so that they ran in
every state. The 133.3 MHz recording run on that layout measured the branch
that serves the spares alone as 117 cells (74 leaves and 43 tree buffers),
1.73 pF of wire and 0.53 pF of pins, with 0.40 mW of internal and 0.43 mW of
switching power in those cells and 0.53 mW in the spare flops' clock pins.
The own idle check then read 3.289 mW idle and 26.556 mW at full load
(12.4%), against 1.590 and 25.040 mW on 3.1 and the full-load bar of
26.29 mW. The gate closes that branch until a change takes a spare flop. A
change opens it by tying the gate's enable high, and the ECO scripts of
``flow/`` do not yet make that connection.

4.3 Hold at scan-data pins (I4)
-------------------------------

The status registers are ordinary registers of ``xch_regs`` on the free
core clock, ``status[0]`` on chain 1 and ``status[1]`` on chain 2, so the
four chains hold all 9,390 registers (2,348, 2,348, 2,347 and 2,347 flops).
The cell views check hold at a flop's scan-data pin in every mode, so in the
first 150 MHz run the routed hold ECO put ``hold_eco16607`` on
``u_rx_b.push_data[1]/SCD`` for a functional check (slack +0.019 ns). Hold
repair now takes scan-data pins only from the shift scenes, the one mode
that selects them, and the hold report counts cells on scan-data pins as a
class of their own. On the release layout the clock tree stage put 105 hold
cells (5 at SRAM inputs, 64 at port capture registers, 35 at scan-data pins
for shift, 1 other), and the routed hold ECO none.

5 Development runs
==================

The layouts of the development runs were built with ``make layout`` in the
working checkout. The runs that decided something are given in the
following table, with the flow's own figures at the route stage (estimates)
or the sign-off command's.

=====================================  ============================================  ==========================================
Run                                    Result                                        Decision
=====================================  ============================================  ==========================================
First placement at 150 MHz             +0.499 ns, ideal clocks, 200 SRAM reads       RTL frozen, no change
First layout at 150 MHz                route stage +0.827 ns, hold +0.059 ns; the    hold repair of scan-data pins from
                                       routed hold ECO put a cell on the scan-data   shift alone
                                       pin of ``u_rx_b.push_data[1]`` for a
                                       functional check
Own spare leaves, deeper SRAM taps     route stage +0.681 ns, 98 hold cells, every   recording runs
                                       spare flop within 14.4 um of its leaf
Recording runs on that layout          133.3 MHz: 27 checks passed without DRC and   spare leaves behind a gate of their own
                                       LVS; 150 MHz: LVS and DRC clean, power and
                                       ir failed (next row); own idle check 3.289
                                       and 26.556 mW, over the full-load bar
Power check of the 150 MHz grade       with the bench's workload: the workload runs  a mode ``bench`` at the bench's clocks
                                       ``clk_core`` at 7.5 ns and the mode at        in the 150 MHz configuration, named as
                                       6.667 ns; with ``+period_ns=6.667``: the      the power check's mode
                                       locked bench fails its own throughput check
                                       (444.45 events per 1,000 cycles), because
                                       its port clocks stay at 10 ns
Layout with the gate of the spares     route stage +0.746 ns, fast hold +0.072 ns,
                                       105 hold cells, final DEF ee95ef2f1cc281e4
=====================================  ============================================  ==========================================

The grade's limits take the workload's activity at the bench's clocks and
set the static-drop bar at that peak (1.42%), and the sign-off command takes
the workload in the mode that its power settings name, at that mode's core
period. The 150 MHz configuration therefore times the layout in a third
functional mode, ``bench``, with the constraints at 7.5 and 10.0 ns, and its
power and grid checks use that mode. Its functional mode at 6.667 ns is
judged by every timing check as before.

6 Release run
=============

Release 4.0 is commit 71e6bb7. It was cloned into a new checkout whose
``build/`` pointed at an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there with 8 cores. It synthesized the RTL,
laid out the chip at the clocks of the 150 MHz grade, ran the sign-off
command with the release bars in the configuration of each grade, one after
the other, and then every own check. ``make handoff``, ``make
check_faults_final`` and ``make check_faults_handoff`` followed in the same
checkout. The strict antenna deck ran on the GDS of the working checkout,
whose final DEF has the same sum. The steps are given in the following
table.

==========================================================  ==========  ===============================
Step                                                        Time        Verdict
==========================================================  ==========  ===============================
``make signoff SIGNOFF_FLAGS=--release``                    114 min     both SIGNOFF PASS, own checks
                                                                        pass
``make handoff``                                            29 s        every view of both grades,
                                                                        both reports and the list of
                                                                        814 spare cells
``make check_faults_final``                                 179 s       FAIL: the moved spare flop
                                                                        passed leaf_reach
Spare check and bad inputs again at 116833e (same build)    192 s       spares pass; every bad input
                                                                        caught
``make check_faults_handoff``                               2 s         every bad input caught
``make check_antenna_strict`` (working checkout)            34 min      no marker in 31 rules
``make formal_mutants`` (working checkout)                  163 s       survivors proved, 91 refuted
``.ci/run`` at 71e6bb7, niced beside the release run        20.7 min    6 passed, 0 failed
``.ci/run`` at 116833e, alone on the machine                13.3 min    6 passed, 0 failed
==========================================================  ==========  ===============================

The release run printed the lines below.

::

   SIGNOFF PASS sargasso_xch_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sargasso_xch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS scan shift: 4 chains, 9390 flops, 9422 bits compared, 0 errors, 0 file errors
   XCHECK PASS
   XCHECK PASS
   PASS utilization 53.36% (cells 964753 um2, macros 972090 um2, core 1905.12 x 1905.12 um)
   PASS insertion_delay latest 2.502 ns, limit 3.5 ns, 10 gate groups, 0 over
   PASS current_density worst 57.61% of LEF limit on Metal1 VSS at (2218.39, 1307.88), pads 18.62%, allowed under 70%
   PASS current_density worst 64.82% of LEF limit on Metal1 VSS at (2218.39, 1307.88), pads 20.95%, allowed under 70%
   PASS idle_power: idle 1.760 mW, full load 25.294 mW, ratio 7.0% (limit 15%), burst 35.823 mW, ratio 4.9%
   PASS hold cells: sram 5, port_capture 64, scan_data 35, other 1, total 105 (bounds 100 at SRAM inputs, 350 in all)
   PASS antenna margin: worst 84.6% of the limit, 0 ratios over 90%
   PASS spares

The final DEF has the sum ee95ef2f1cc281e4, the same as the layout of the
recording runs and of the committed picture, and every recorded figure of
both configurations matched. The goals passed in both grades: the cell area
of 964,753 um2 is 1.2% over that of 3.1 and under the grade's 982,200 um2.
The mutant check left mutants 4, 6, 25 and 95 in both runs, as on 3.1, and
coverage read 100% of lines and 99.7% of branches. The static drop of the
150 MHz configuration, taken in its mode ``bench`` at the bench's clocks,
was 0.322% against its bar of 1.42%, and that of the 133.3 MHz one the same
figure against 1.6%.

``make check_faults_final`` failed once on the release layout. Its bad input
moves a spare flop far from its leaf, and the moved flop landed 27.7 um from
the own leaf of another spare flop, which the spare check took as a free
leaf with room, so ``leaf_reach`` passed. A flop on a leaf of its own is now
measured to that leaf, where its clock comes from (commit 116833e, a change
of the check alone). In the same checkout, ``make check_spares`` then passed
on the release layout (largest distance 14.4 um) and ``make
check_faults_final`` caught every bad input, the moved flop at 1,621 um. The own check read 1.760 mW idle and 25.294 mW at full
load at the bench's clocks (at most 26.29 mW), and scaled to the grade's
clocks, with all of it taken as switching power, the full load would be
28.5 mW. The kit's extra DRC rules were not run (the command's choice over
10,000 cells), and the twelve bench runs took 133 s.

7 Release 3.1 against release 4.0
=================================

The figures of 3.1 come from its release run, and those of 4.0 from the
release run of 4.0 in each grade (sign-off command and own checks). The
targets and goals are given with each figure in the following table.

===========================================  ======================  ===================  ===================
Target (limit or goal)                       3.1 (133.3 MHz)         4.0, 133.3 MHz       4.0, 150 MHz
===========================================  ======================  ===================  ===================
Func setup, slow (slack >= 0)                +0.924 ns               +1.516 ns            +0.683 ns
Func setup, typical / fast                   +3.313 / +4.096 ns      +3.707 / +4.037 ns   +2.928 / +3.482 ns
Hold, worst, fast (slack >= 0)               +0.048 ns               +0.052 ns            +0.052 ns
Shift and capture setup, slow (>= 0)         +4.297 ns               +4.593 ns            +4.593 ns
Throughput (499 per 1,000 cycles, no loss)   499.98, 0 lost          499.98, 0 lost       per cycle, as 133.3
Insertion delay (3.5 ns)                     2.492 ns                2.502 ns             2.502 ns
Utilization, square core (53%)               53.06%                  53.36%               same layout
Standard-cell area (4.0 goal 982,200 um2)    953,601 um2             964,753 um2          964,753 um2
Static IR (1.6% / 1.42% at the bench peak)   0.33% (126.7 mW)        0.32% (126.9 mW)     0.32% (126.9 mW)
Current density (70% at 1.25 x peak)         53.07%                  57.61%               64.82% (x 1.40625)
Idle / full load (15%; at most 26.29 mW)     1.590 / 25.040 mW       1.760 / 25.294 mW    same check
Hold cells (100 at SRAMs, 350 in all)        8 and 128               5 and 105            same layout
Worst antenna ratio (90%)                    84.8%                   84.6%                same layout
Strict antenna deck                          0 markers               0 markers            same GDS
DRC, LVS                                     clean                   clean                clean
Scan flops, chains                           9,388 of 9,390          9,390 of 9,390       same netlist
Worst clock-pin slew, typical                74.9 ps                 55.3 ps              55.3 ps
Mutants (26 of 30, 14 of 20)                 27 of 30, 19 of 20      27 of 30, 19 of 20   27 of 30, 19 of 20
Coverage (90%)                               100%, 99.7%             100%, 99.7%          100%, 99.7%
Cells at synthesis (about 31,000)            33,197 (3.0)            34,184               same netlist
===========================================  ======================  ===================  ===================

8 Limiting paths
================

The limiting setup path of each mode at the slow corner and the worst hold
path at each corner, in each grade, are given in the following table, from
the release run. The register names are given without ``u_core.``.

====================  ==========  =========  ==========================================================================
Grade, check          Mode        Slack      Path
====================  ==========  =========  ==========================================================================
150 MHz, setup        func        +0.683 ns  ``u_engine[0].u_scan.fifo_read_ptr[0]`` to ``front_bound[29]``
150 MHz, setup        bench       +1.516 ns  the same path at 7.5 ns
150 MHz, setup        shift       +4.593 ns  ``u_readout.u_pair[3].wdata[9]`` to ``scan_out[2]`` (output)
150 MHz, setup        capture     +4.594 ns  the same path
133.3 MHz, setup      func        +1.516 ns  ``u_engine[0].u_scan.fifo_read_ptr[0]`` to ``front_bound[29]``
133.3 MHz, setup      shift       +4.593 ns  ``u_readout.u_pair[3].wdata[9]`` to ``scan_out[2]`` (output)
133.3 MHz, setup      capture     +4.594 ns  the same path
Both, hold, slow      func        +0.126 ns  ``porta_data[0]`` to the scan-data pin of ``u_rx_a.data_q[1]``
Both, hold, typical   shift       +0.107 ns  ``u_engine[1].u_scan.current_stamp[18]`` to ``u_engine[1].u_ring`` ``A_DIN[18]``
Both, hold, fast      func        +0.052 ns  the same path
====================  ==========  =========  ==========================================================================

Hold does not depend on the period, so both grades share their hold paths.
At the fast corner the worst setup path of the 150 MHz grade is the bounded
``spi_cs_n`` synchronizer input (+3.482 ns), and at the typical corner
``u_engine[1].u_scan.ring_count[0]`` to ``fifo_count[3]`` (+2.928 ns).

9 SRAM clock offsets and hold cells
===================================

``make clock_report`` read the offsets below on the release layout, one
corner in each session, with the extracted parasitics of the sign-off run
(gate-group mean less the SRAM's own clock arrival, at 150 MHz). Every SRAM
stands above the plan at each corner.

==========  ========  ================  =====================  ===========================
Corner      Plan      Offsets           Read-path slack        Worst hold slack into an
                                                               SRAM
==========  ========  ================  =====================  ===========================
Slow        0.80 ns   0.913 - 1.133 ns  +1.046 - +1.506 ns     +0.193 ns (engine 1 ring)
Typical     0.45 ns   0.577 - 0.703 ns  +3.271 - +3.608 ns     +0.107 ns (engine 1 ring)
Fast        0.30 ns   0.381 - 0.461 ns  +4.523 - +4.662 ns     +0.052 ns (engine 1 ring)
==========  ========  ================  =====================  ===========================

The hold cells of the release layout are 105: 5 at SRAM inputs, 64 at port
capture registers, 35 at scan-data pins for shift and 1 other, against the
bounds of 100 at SRAM inputs and 350 in all, and none of them lies on the
100 worst setup paths.

10 Not run or open
==================

- The branch of the spare flops is closed until a change ties the enable of
  its gate high. The ECO scripts in ``flow/`` keep a spare flop on its own
  leaf but do not yet make that connection, so the next metal-only change
  must add it to its patch (design specification, section 12.3). While the
  gate is closed the sign-off command does not time that branch; its slew
  and arrivals above were read with the enable set to 1.
- The locked bench runs its port clocks at 10 ns, so the throughput of the
  150 MHz grade is carried by the bench's per-cycle figures and the cycle
  ratios, which the grade keeps, and was not simulated at 150 and 112.5 MHz.
  With the core at 6.667 ns and the ports at 10 ns the workload run fails
  its own throughput check (444.45 events per 1,000 cycles), as it must.
- The sign-off command's power check counts the clock-pin power of every
  scan flop twice (``signoff/pending``, a row of the command's fault). It
  was tried again on this release: the 150 MHz run gave 126.94 mW in the
  burst, of which 78.50 mW SRAM and 0.09 mW pad power, so 48.35 mW of
  standard-cell power, against 35.82 mW by the own check, and the row stays.
- The supply current density rose from 53.07% to 57.61% of the LEF limit
  at 1.25 times the bench's peak, and reads 64.82% at 1.25 x 150 / 133.3
  times it, under the 70% limit in both grades.
- SRAMs, pads and bond pads are black boxes in DRC and LVS, and the kit's
  extra DRC rules were not run (the command's choice above 10,000 cells).
- The twelve bench runs take about 130 to 155 s against the command's aim of
  40 s, which makes its gate-level and mutant checks slow.
- The spare plan takes 1.7% of the cells, not about 1%, to keep the reach of
  150 um in the bank channels.
- Mutants 4, 6, 25 and 95 survive the sign-off mutant check; ``make
  formal_mutants`` on the 4.0 RTL proved that their changes never reach a
  unit output, and refuted mutant 91 and the bad resets (163 s).
- Noticed and left alone: ``tests/check_insertion.tcl`` uses ``get_property
  <pin> instance``, which the installed OpenROAD rejects; it runs under the
  layout tool in ``make``, where it passes.
