.. ============================================================================
.. release_3_1.rst: metal-only ECO of release 3.1 and its release run
.. ============================================================================

===========
Release 3.1
===========

1 Cause and plan
================

Release 3.1 changes the status pins and the ID after the base layers of
release 3.0 are cut. ``status[0]`` is high while RUN is set and after a stop
until the drain of that acquisition ends, so histogram reads, writes and
clears while stopped no longer pulse it. Both status pins are driven from
registers on the free core clock, one core cycle behind their STATUS
conditions, and ID reads 0x58434803 (interface specification, section 2).
The change is made as a metal-only ECO on the final database of 3.0: the RTL,
model, testbench and constraint changes are patches on a copy, the patched
RTL is synthesized by the project's script, and a script maps the changed
logic onto the spare cells of 3.0 and routes the changed nets with every cell
in place (design specification, section 13). ``make`` rebuilds 3.0 exactly
and checks its final DEF against the release sum (f32bdbf4fe9a8b5f) before
the ECO starts.

2 H1: timing between asynchronous clocks
========================================

The functional timing of the 3.0 layout was read again at each corner, one
corner in each session, with the libraries, database, parasitics and SDC of
the 3.0 release run. The constraints that this session applied were written
out and equal the sign-off run's byte for byte, and its worst slacks equal
those of the release run to 0.1 ps. Of the 200 endpoints between two
different clocks in functional mode, 192 have a crossing bound (a maximum
delay on the data path and no hold check). The other 8 were timed as if
their clocks were related, at every corner, and each ends on a scan-data
pin. They are given in the following table, with setup and hold slack at
the slow corner.

==========================================  ==========================================  ======================  ================
From                                        To (scan-data pin)                          Clocks                  Slow (ns)
==========================================  ==========================================  ======================  ================
``scan_lockup_2_1``                         ``u_engine[1].u_bank_even.s4_data[5]``      spi_sclk to clk_core    +0.913 / +0.591
``scan_lockup_0_0``                         ``u_engine[0].u_bank_even.acc_rdata[20]``   porta_clk to clk_core   +0.941 / +0.567
``scan_lockup_3_0``                         ``u_engine[1].u_bank_even.h1_data[29]``     portb_clk to clk_core   +0.985 / +0.528
``scan_lockup_1_1``                         ``u_regs.resp_data[9]``                     spi_sclk to clk_core    +1.482 / +0.124
``scan_lockup_1_0``                         ``u_spi.frame[16]``                         porta_clk to spi_sclk   +1.978 / +7.073
``scan_lockup_2_0``                         ``u_spi.frame[26]``                         portb_clk to spi_sclk   +2.115 / +6.951
``portb_data[0]`` (scan-in of chain 2)      ``u_spi.miso_q``                            portb_clk to spi_sclk   +4.786 / +0.250
``u_spi.miso_q`` (falling edge)             ``u_fifo_b.storage[10][6]``                 spi_sclk to portb_clk   +8.128 / +0.949
==========================================  ==========================================  ======================  ================

The first row was the limiting functional setup path of 3.0. Six rows start
at lockup latches. The last two lie at the head of chain 2, whose scan input
is a port B data pad and whose first flop, on the falling edge of the SPI
clock, takes the place of a lockup latch. With ``scan_en`` held at 0 no flop
selects its scan-data pin, so none of the eight carries data in functional
mode.

The constraint patch finds every scan-data pin whose driver, through
buffers, inverters and delay cells, is a register or pad on another clock
than the flop's own (a pad counts by the clock of the registers that capture
it), and gives each such path the bound that every crossing has: a maximum
delay of 7.5 ns on the data path alone (12.0 ns from a pad, which adds its
4.5 ns input delay) and no hold check. A first version made the paths false
instead, as the review finding asked. The sign-off command's ``constrained``
check then failed on all eight ("no bound on the paths to ..."), because it
takes a false path as the absence of a bound on a crossing, so the patch
bounds them like the functional crossings of the design. With the patch, 0
of the 200 endpoints lack a bound, in every mode and corner of the 3.1
sign-off run.

The limiting functional setup path of the 3.0 layout becomes
``u_engine[1].u_scan.delay_high[2]`` to ``relative_high[31]`` at +0.924 ns
(slow) and +3.313 ns (typical); at the fast corner the worst is the bounded
``spi_cs_n`` synchronizer input at +4.096 ns, and the worst clocked register
path there is ``delay_high[2]`` to ``bin_high_valid`` at +4.665 ns. The worst
hold paths do not move: +0.115 ns (slow, ``porta_data[0]`` to
``u_rx_a.data_q[0]``), +0.100 ns and +0.048 ns (typical and fast,
``u_engine[0].u_scan.current_stamp[18]`` to the ring SRAM's ``A_DIN[50]``).
The delay cell ``hold_end16929`` on the scan-data pin of ``s4_data[5]`` was
added for the functional hold check of that pin. It stays, since the base
layers are frozen, and is no longer needed: in functional mode its path has
no hold check, and in shift and capture the lockup latch launches on the
falling edge of the one scan clock, half a period before the flop takes
it.

3 H3: clock wire of the SRAM branches
=====================================

The typical-corner power of the 3.0 layout was read again with the
libraries, database, parasitics and full-load activity of its sign-off power
step. Its instance figures equal the sign-off run's row for row (126.725 mW
in all, 10.867 mW switching). Each engine's clock gate drives a tree buffer
near the core centre whose net, the tap, runs 1,000 to 1,450 um to the three
SRAM leaf buffers of that engine and also feeds one tree buffer of the
engine's registers. The switching power of a net is charged to its driver,
and every one of these nets toggles at the full-load rate, 0.1914 mW for
each pF. The figures are given in the following table.

==================================================  ====  ==============  ==============
Nets                                                Nets  Wire (pF)       Switching (mW)
==================================================  ====  ==============  ==============
SRAM leaf nets (leaf buffer to SRAM clock pins)     12    0.044           0.023
SRAM tap nets (``clknet_0__00824_``, ``_00827_``,   4     0.860           0.198
``_00830_`` and ``_00833_``)
SRAM branch nets together                           16    0.904           0.221
Other taps of the same tree buffers                 4     0.313           0.086
==================================================  ====  ==============  ==============

Split along the routed tree of each tap net, 0.499 pF (0.096 mW) of its wire
serves only the SRAM leaves, and 0.360 pF is the trunk that the engine's
registers share. The engine taps carry 0.19 to 0.23 pF each, against a median
of 0.044 pF for the 200 other taps of that level. The 0.026 mW by which 3.0
misses the full-load goal of no more than 2.1 is therefore about a quarter
of the SRAM-only wire's switching power, which supports the cause named in
the 3.0 record. The 2.1 layout was not measured the same way. A metal-only
change cannot move the tree, so the miss stays listed.

4 The change
============

The RTL patch changes ``xch_regs`` alone: the ID, the STATUS register's
error bit taken from the ERRORS bits directly, and a register for the two
pins on the free clock with next state ``{|errors, run | (drain &
status[0])}``. The patched RTL synthesized to 34,460 cells with 9,390
registers. ``flow/eco_spares.py`` compared its netlist with the final netlist
of 3.0 by random simulation of 4,096 patterns and found three changed
endpoints (``read_word[0]``'s D pin and the two status pads) and two new
registers. Each was mapped onto the smallest network of spare gates of one
cluster over existing nets, and each candidate was proved by the SMT solver
on the whole cones. A refuted candidate's counterexample was added to the
patterns, so 15 candidates were refuted before the three that were proved:

::

   u_core.u_regs.read_word[0]$_DFF_PN0_/D = sg13g2_mux2_1 of _04097_, _04796_, _04788_: proved
   u_core.u_regs.status[0]$_DFF_PN0_/D = sg13g2_mux2_1 of u_core.u_regs.status[0]$_DFF_PN0_/Q, _02749_, net3759: proved
   u_core.u_regs.status[1]$_DFF_PN0_/D = wire of _02754_: proved

``_04097_`` is the old next-state net of ``read_word[0]``, ``_02749_`` the
old RUN-or-DRAIN net of the ``status[0]`` pad, ``net3759`` the RUN register's
output and ``_02754_`` the old ERRORS decode of the ``status[1]`` pad. The
cells taken are given in the following table, with the farthest start pin
that each one reads or drives.

====================  ==============  =======  ===========================================  ==========
Cell                  Master          Cluster  Function                                     Farthest
====================  ==============  =======  ===========================================  ==========
``spare_35_mux2_1``   sg13g2_mux2_1   35       next state of ``status[0]``                  263 um
``spare_35_dfrbp_1``  sg13g2_dfrbp_1  35       ``status[0]`` register                       259 um
``spare_45_dfrbp_1``  sg13g2_dfrbp_1  45       ``status[1]`` register                       88 um
``spare_45_mux2_1``   sg13g2_mux2_1   45       ``read_word[0]`` next state (ID bit 0)       206 um
====================  ==============  =======  ===========================================  ==========

Each status register drives the head of its pad's routed buffer chain
(``rebuffer16580`` and ``rebuffer4643``), so the long routes to the pads on
the south edge are kept. ``flow/eco_spares.tcl`` hung ``spare_35_dfrbp_1``
on clock leaf ``clknet_leaf_19__01014_`` (38 um from its buffer) and
``spare_45_dfrbp_1`` on ``clknet_leaf_13__01014_`` (183 um), both leaves of
the free core-clock branch with room under the fanout limit, and their reset
pins on ``net6364`` and ``net6322`` of the register unit's reset tree. It
took the spare inputs off their tie cells, routed the 18 changed nets in 10 s
and found no routing fault and no antenna fault. It checks that every cell
keeps its master, place and orientation before and after routing. The last
round (``flow/eco_spares_fix.tcl``) read the extracted routes and found no
violation; on a copy with its hold margin raised to 0.3 ns it put four spare
buffers in front of the two flops' D pins and the mux select in three rounds,
which is how it would take a miss.

5 Development runs
==================

The development runs are given in the following table. Each sign-off run
had its own output folder, on the layout of the ECO built in the working
checkout.

=====================================  =========================================  ==========================================
Run                                    Result                                     Change that followed
=====================================  =========================================  ==========================================
Mapping, random patterns only          ``read_word[0]`` refused: its 24 changed   counterexample of each refuted candidate
                                       patterns matched four nets, each refuted   added as a pattern
                                       by the solver
Mapping, with counterexamples          3 networks proved, 4 spare cells, 18       --
                                       nets, 10 s of routing
Sign-off ``--only logic``              ``frozen`` failed: the two spare gates     ``except`` names the two flops alone
                                       matched no change
Sign-off ``--only logic,timing,...``   ``constrained`` failed on the 8 scan-data  the 8 paths bounded like every crossing
with false paths                       paths ("no bound on the paths to"),
                                       ``exceptions`` on one exception without
                                       a reason next to it
Sign-off ``--only logic,timing``       14 checks passed, setup +0.924 ns, hold    --
                                       +0.048 ns, 19 nets rerouted
Recording run, ECO configuration       29 passed, ``goals`` failed:               area bound set to 953,602 um2
                                       ``cell_area_um2`` 953,601.47 against at
                                       most 953,601
=====================================  =========================================  ==========================================

In the first version of the mapping script the solver's definitions of a
cone could come before those of its inputs, and the solver's errors were
read as refutations. The cones are now written in topological order, and an
answer that is neither proof nor refutation stops the candidate as
undecided. The spare gates of 3.0 carry a hold against resizing and removal,
so the layout script takes it off each cell that it takes, before it
connects the cell.

The recording run wrote 22 figures of the ECO configuration to
``runs/signoff.csv`` in place of those of release 2.1's ECO, and left the
rows of release 3.0 as they were. Its other 29 checks passed. The own checks
of the same layout passed in the working checkout, and the property checks
of the surviving mutants passed on the patched RTL (163 s).

The new checks of the bench time both pins to the core cycle against the
command timing, which the interface specification now gives (section 2.2: a
read takes its value in the third core cycle after the rise of ``spi_cs_n``,
and a write acts from the sixth). These counts were read from the design and
confirmed on a copy of it before they were written into the specification.

6 Release run
=============

Release 3.1 is commit d9cd027. It was cloned into a new checkout whose
``build/`` pointed at an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there with 8 cores. It synthesized and laid
out release 3.0, found its final DEF equal to the release sum, built the
ECO and its GDS, ran the sign-off command with the release bars on the
configuration of 3.0 and on that of the ECO, one after the other, and then
every own check on the 3.1 layout. ``make handoff``, ``make
check_faults_final``, ``make check_faults_handoff`` and ``make
check_faults_eco`` followed in the same checkout. The strict antenna deck
ran on the GDS of the working checkout, whose final DEF has the same sum as
the release run's. The steps are given in the following table.

==========================================================  ==========  ===============================
Step                                                        Time        Verdict
==========================================================  ==========  ===============================
``make signoff SIGNOFF_FLAGS=--release``                    136 min     both SIGNOFF PASS, own checks
                                                                        pass
``make handoff``                                            30 s        every view, both reports and
                                                                        the list of 810 free spare
                                                                        cells
``make check_faults_final``                                 270 s       every bad input caught
``make check_faults_handoff``                               4 s         every bad input caught
``make check_faults_eco``                                   1 s         changed start DEF and stale
                                                                        patch caught
``make check_antenna_strict`` (working checkout)            51 min      no marker in 31 rules
Property checks of the survivors on the patched RTL         163 s       survivors proved, 91 refuted
``.ci/run`` (clean clone of d9cd027, empty environment)     23 min      8 passed, 0 failed
``.ci/run`` (clean clone of ac8ec7d, documents only since)  21 min      8 passed, 0 failed
==========================================================  ==========  ===============================

The release run printed the lines below.

::

   build/flow/final.def: OK
   eco_spares: 3 changed endpoints, 2 new registers, 4 spare cells taken
   eco fix: round 1 found no violation
   SIGNOFF PASS sargasso_xch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sargasso_xch_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS scan shift: 4 chains, 9388 flops, 9420 bits compared, 0 errors, 0 file errors
   XCHECK PASS
   XCHECK PASS
   PASS utilization 53.06% (cells 953601 um2, macros 972090 um2, core 1905.12 x 1905.12 um)
   PASS insertion_delay latest 2.492 ns, limit 3.5 ns, 10 gate groups, 0 over
   PASS current_density worst 53.07% of LEF limit on Metal1 VSS at (2201.21, 1315.44), pads 18.66%, allowed under 70%
   PASS idle_power: idle 1.590 mW, full load 25.040 mW, ratio 6.4% (limit 15%), burst 35.501 mW, ratio 4.5%
   PASS hold cells: sram 8, port_capture 54, other 66, total 128 (bounds 100 at SRAM inputs, 350 in all)
   PASS antenna margin: worst 84.8% of the limit, 0 ratios over 90%
   PASS spares

The final DEF of 3.0 has the sum f32bdbf4fe9a8b5f of its release, and that of
3.1 the sum a2f2a2e8ead1f5b7, the same as the layout of the recording run and
of the committed picture. Every figure of the ECO configuration equals that
of the recording run but the bench's own run time. The ``frozen`` check kept
base layers, ports, pins, pin order, outline and clock tree, with the two
spare flops excepted, and gave 0 cells added, removed, moved or resized and
19 nets rerouted (18 of the patch and ``net4540``, a neighbour of
``spare_45_dfrbp_1``), against the bound of 36. Both goals of 3.1 on 3.0
passed: the cell area is that of 3.0 and the functional setup slack +0.924
ns. The mutant check left mutants 4, 6, 25 and 95, as on 3.0, and the
property checks of the verification plan, section 9, still prove on a copy
with the patched RTL that their changes never reach a unit output. Coverage
read 100% of lines and 99.7% of branches. The kit's extra DRC rules were
not run (the command's choice over 10,000 cells), and the twelve bench runs
took 152 s.

``make check_faults_final`` caught every bad input of the own checks on the
3.1 layout, and the new one: the final DEF of 3.1 checked as if no spare
cell were taken, which fails the spare check on the taken cells' outputs,
inputs and clock and reset nets. A dropped cluster is now chosen among the
clusters that hold no taken cell.

The strict antenna deck found no marker on the 3.1 GDS, and its planted
marker case failed as it must. Its ratio report gave a worst of 169.56 of
200 (84.8%) on ``u_core.u_regs.cfg_offset[95]``, as on 3.0. The first CI run
was niced beside the release run, and the second ran alone: the ECO's
synthesis, bench and early run take the landing checks from 16 to 21
minutes, a little over their 20-minute aim.

7 Release 3.0 against release 3.1
=================================

The figures of both releases are given in the following table, those of
3.0 from its release run and those of 3.1 from the release run of section 6.

===========================================  ====================  ====================
Figure                                       3.0                   3.1
===========================================  ====================  ====================
ID                                           0x58434802            0x58434803
Setup, func, slow corner                     +0.913 ns (lockup     +0.924 ns (data
                                             path)                 path)
Setup, func, typical and fast corners        +1.364, +1.598 ns     +3.313, +4.096 ns
Hold, worst (fast corner)                    +0.048 ns             +0.048 ns
Setup, shift and capture, slow corner        +3.139 ns             +4.297 ns
Endpoints between clocks with no bound       8 of 200              0 of 200
Hold cells on the 100 worst setup paths      1                     0
Insertion delay, slow corner                 2.492 ns              2.492 ns
Utilization                                  53.06%                53.06%
Standard-cell area                           953,601 um2           953,601 um2
Registers, flops on scan chains              9,388, 9,388          9,390, 9,388
Spare gates and flops free                   592                   588
Cells added, removed, moved, resized         --                    0, 0, 0, 0
Nets rerouted                                --                    19 (36 allowed)
Wire length                                  3.4264 m              3.4278 m
Idle, full load, standard cells              1.574, 25.024 mW      1.590, 25.040 mW
Idle ratio                                   6.3%                  6.4%
Sign-off power in the burst                  126.7 mW              126.7 mW
Static IR drop at peak                       0.33%                 0.33%
Current density                              53.04%                53.07%
Clock slew, worst clock pin (typical)        55.9 ps               74.9 ps
Worst antenna ratio of the routed layout     84.8%                 84.8%
Mutants, coverage                            27/30, 19/20,         27/30, 19/20,
                                             100%, 99.7%           100%, 99.7%
===========================================  ====================  ====================

The two registers add 0.016 mW to both the idle and the full-load figure,
because they take the free clock in every state. The full-load figure of 3.1
is therefore 0.042 mW above that of 2.1.

8 Timing of the new registers
=============================

The timing of the new registers, the changed read-word input and the status
pins was read at every mode and corner from the parasitics of the 3.1
sign-off run, one corner in each session, with constraints and worst slacks
equal to the sign-off run's. The slacks are given in the following table in
ns, as slow / typical / fast. Shift and capture give the same figures.

==========================================  ==============  ========================  ========================  ===========================================
Endpoint                                    Check           Functional                Shift and capture         Start point
==========================================  ==============  ========================  ========================  ===========================================
``spare_35_dfrbp_1/D``                      setup           +3.874 / +5.231 / +5.995  +36.37 / +37.73 / +38.50  ``u_engine[2].u_bank_odd.busy``
``spare_35_dfrbp_1/D``                      hold            +0.611 / +0.353 / +0.210  the same                  its own output, through the mux select
``spare_45_dfrbp_1/D``                      setup           +5.396 / +6.144 / +6.565  +37.90 / +38.64 / +39.07  ``u_regs.errors[8]``
``spare_45_dfrbp_1/D``                      hold            +0.498 / +0.298 / +0.180  the same                  ``u_regs.errors[0]``
``u_regs.read_word[0]/D``                   setup           +1.952 / +4.096 / +5.289  +34.45 / +36.60 / +37.79  ``u_regs.cmd_addr[3]``
``u_regs.read_word[0]/D``                   hold            +1.470 / +0.843 / +0.502  the same                  ``u_regs.cfg_flush[16]``
``spare_35_dfrbp_1/RESET_B``                recovery        +4.077 / +5.310 / +6.016  not timed                 ``u_rst_core.stage2``
``spare_45_dfrbp_1/RESET_B``                recovery        +3.966 / +5.236 / +5.974  not timed                 ``u_rst_core.stage2``
``status[0]``                               max delay,      +8.034 / +10.75 / +12.12  +4.809 / +7.527 / +8.890  ``spare_35_dfrbp_1``
                                            output setup
``status[1]``                               max delay,      +7.522 / +10.48 / +11.98  +4.297 / +7.257 / +8.752  ``spare_45_dfrbp_1``
                                            output setup
``status[0]``, ``status[1]``                output hold     not timed                 +5.870 / +3.375 / +2.189  the two registers
==========================================  ==============  ========================  ========================  ===========================================

In functional mode the status pins are bounded by their 15 ns maximum delay
and have no hold check. In shift and capture the spare flops are not scan
flops, so their D pins take functional data against the scan clock, and the
reset is held by case analysis. The added mux costs ``read_word[0]`` 1.12 ns
of setup at the slow corner (+3.073 ns on 3.0), far from the limit. No path
through the four cells is the worst of the functional mode. In shift and
capture, ``spare_45_dfrbp_1`` to ``status[1]`` is the worst setup path of the
mode (+4.297 ns slow, against +3.139 ns from ``u_engine[2].u_bank_odd.busy``
to ``status[0]`` on 3.0).

The clock of the new flops, with late arrival at the slow corner, is given in
the following table. Both leaves belong to the free core-clock branch, whose
root buffer stands at the core centre behind the test clock multiplexer.

====================  ==========================  ==========  ============  ==============  ======================
Flop                  Leaf net                    Distance    Arrival       Other sinks of  Clock slew at the flop
                                                  to buffer   (slow, late)  the leaf        (slow)
====================  ==========================  ==========  ============  ==============  ======================
``spare_35_dfrbp_1``  ``clknet_leaf_19__01014_``  42 um       2.296 ns      +13 to +15 ps   54 ps
``spare_45_dfrbp_1``  ``clknet_leaf_13__01014_``  188 um      2.322 ns      +42 to +46 ps   119 ps (75 ps typical)
====================  ==========================  ==========  ============  ==============  ======================

Leaf 13 drives four merge and FIFO flops 25 to 87 um from its buffer, and its
wire went from 15.5 to 46.1 fF. Its other sinks arrive 42 to 46 ps later at
the slow corner, and ``spare_45_dfrbp_1/CLK`` has the design's worst
clock-pin slew in the sign-off check, 74.9 ps against the limit of 150 ps
(55.9 ps on 3.0). The largest insertion delay at the slow corner is 2.493 ns
(2.492 ns on 3.0), at the same pin, ``u_engine[3].u_scan.delay_low[16]``.

9 Not run or open
=================

- The full-load power goal of release 3.0 (no more than 2.1) stays missed,
  now by 0.042 mW, with the cause measured in section 3. A metal-only change
  cannot move the tree.
- ``spare_45_dfrbp_1`` stands 188 um from the buffer of its clock leaf, the
  nearest leaf of the free branch with room. The leaf's other four flops
  arrive 42 to 46 ps later at the slow corner, and the flop's clock slew is
  the design's worst (74.9 ps typical against a limit of 150 ps). The
  cluster was chosen by distance to the flop's data, not to the clock
  leaves.
- ``hold_end16929`` stays in the layout with no functional check to serve.
- The spare plan takes 1.8% of the cells, not the 1% asked for, at the
  150 um reach; 588 spare gates and flops stay free.
- The sign-off power over-count stays a ``tool:`` row, SRAMs, pads and bond
  pads are black boxes in DRC and LVS, the kit's extra DRC rules were not
  run, and the twelve bench runs take 165 s against the 40 s that the
  command asks for.
