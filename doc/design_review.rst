.. ============================================================================
.. design_review.rst: review findings, fixes and covering runs
.. ============================================================================

=============================
Sargasso-XCH design review
=============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it,
and the findings below were fixed in the design specification and the
interface specification. Rows R1 to R14 come from that review, rows S1 to S4
from a second review of the same kind, and row S5 from the idle-power check of
the trial layout, which changed the clocking of the port FIFOs. Rows C1 to C5
come from a reading of the signed-off layout, its scripts and its run records.
Rows E1 to E4 come from the reading of release 1.0, rows F1 to F5 from that of
release 2.0, rows G1 to G6 from that of release 2.1, rows H1 to H3 from that
of release 3.0, rows I1 to I4 from that of release 3.1, and rows J1 to J4
from that of release 4.0. A row is planned
until its covering testbench run, layout run or sign-off run has been made and
passed, and covered after that. The testbench runs were passed by the sign-off
command's bench check on the trial netlist's RTL, and the placed run and the
first whole sign-off run are recorded in the run records. That sign-off run
passed hold in every mode at both corners, the grid and IR drop checks on
every SRAM, and capture-mode timing. The findings are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 11 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A write frame ends. The frame register, held clear while ``spi_cs_n``
       is high, clears before the core takes it, and operation 0 runs at
       address 0.
     - serious
     - ``spi_cs_n`` clears only the bit counter and load control. The core
       holds a response-valid level.
     - ``test=regs``
     - covered
   * - R2
     - The response is loaded over the bits of the next command already
       shifted in, which corrupts that command in each chip of a chain.
     - serious
     - The response is loaded behind the received bits (now bits 47:8, see S4).
     - ``test=regs``
     - covered
   * - R3
     - Bins 10, 12, 10 in consecutive cycles. The second read of bin 10 comes
       before the first write, and an increment is lost.
     - serious
     - Writes kept in S4, H1 and H2 and compared newest first, H1 and H2 a
       cycle early.
     - ``test=samebin``
     - covered
   * - R4
     - Start on port A, stop on port B, full rate, four stops per window. Six
       cycles of ring work arrive in four, and the FIFOs overflow.
     - serious
     - Mirrored newest word, exact tail, scan ends at the tail, port reused
       in the next cycle. Now three cycles in four.
     - ``test=workload``
     - covered
   * - R5
     - Port B silent, port A at full rate. Each head waits 16 cycles, and three
       events in four are dropped.
     - serious
     - The wait counts from each event's arrival, and a port in reset is
       absent.
     - ``test=backpressure``
     - covered
   * - R6
     - One stop, then a dark stop channel. The stop is read by each start and
       gives false counts after the 2^32 wrap.
     - serious
     - Tail one past the end, a smaller delay ends the scan, flush by
       timestamp or ``FLUSH_CYCLES``.
     - ``test=ring``, ``test=binning``
     - covered
   * - R7
     - SRAM input hold of up to 1.38 ns on about 960 pins needs about 1,900
       delay cells that neither the area nor 60 um channels held.
     - serious
     - Hold cells in the area estimate, bank channels of 23 rows (86.94 um).
     - placed run, first full sign-off run
     - covered
   * - R8
     - The full flag returns across two bus registers, and two or three events
       are pushed into a full engine FIFO.
     - serious
     - Stall while fewer entries are free than registers in flight plus one.
     - ``test=backpressure``
     - covered
   * - R9
     - Stops at 20 M/s and starts at 50 k/s lap the ring, and each start counts
       an overflow.
     - minor
     - Tail advances with the head, and only 128 entries in range count.
     - ``test=ring``
     - covered
   * - R10
     - ``WIDTH`` 22 with an offset of 2^31. No delay ends a scan, and each start
       reads 64 words.
     - minor
     - Settings with ``OFFSET + 512 * 2^WIDTH`` above 2^31 are refused.
     - ``test=regs``
     - covered
   * - R11
     - Fourteen root gates on one buffer exceed the fanout of 8, and the far
       channel needs 3.35 ns of the 3.5 ns insertion limit.
     - minor
     - Six core root gates, a second root level, a buffer after each gate,
       insertion reported per gate.
     - placed run
     - covered
   * - R12
     - A bank clear takes 1.92 us, longer than the 1 us minimum ``spi_cs_n``
       high time.
     - minor
     - The clear reports ``BUSY``, and each access while busy has a defined
       outcome.
     - ``test=access``
     - partly covered (BUSY seen during a drain, since a clear ends before a full-length frame can follow it)
   * - R13
     - SRAM VDD and VDDARRAY are Metal4 stripes in separate bands that swap in
       an MX copy, not as the plan described.
     - minor
     - Metal5 straps over both bands, placed by each macro's orientation.
     - first full sign-off run
     - covered
   * - R14
     - Scan data arrives 2.12 ns after the clock at the pads, and flops see the
       clock up to 3.68 ns later (hold slack about -1.4 ns).
     - minor
     - About 1.5 ns of delay on each scan-in branch.
     - first full sign-off run
     - covered
   * - S1
     - A start arriving after newer stops of the other port sees a delay near
       2^32, takes it as out of range, and discards all stops.
     - serious
     - A delay of 2^31 or more is a newer stop and is skipped (interface
       specification, section 3.1).
     - ``test=ring``
     - covered
   * - S2
     - A bus event newer than starts still queued in the engine's input FIFO
       flushes the ring before those starts are scanned.
     - serious
     - Other channels' events flush only an engine with no queued or running
       work (interface specification, section 3.1).
     - ``test=ring``
     - covered
   * - S3
     - The capture cycle (``test_mode`` 1, ``scan_en`` 0, all domains on the
       scan clock through unequal trees) is timed in no sign-off mode.
     - serious
     - A capture mode with its own constraints joins sign-off and the
       placed-run timing reports. The paths between domains are timed there
       on one clock.
     - placed run (constraints), first full sign-off run (closure with trees)
     - covered
   * - S4
     - A 32-bit response leaves no room for a status, and a refused read cannot
       be told from a count.
     - serious
     - A 40-bit response with an 8-bit status code, loaded after the eighth
       bit, and ``NO_RESPONSE`` when nothing is ready.
     - ``test=regs``, ``test=access``
     - covered
   * - S5
     - Armed and dark, the 576 storage flops of each port FIFO take the port
       clock and its 192 arrival-stamp flops the core clock in every cycle.
       Idle standard-cell power was 21.7% of the burst's on the trial layout.
     - serious
     - A storage clock gate opens only for a write, and a read clock gate
       only while entries arrive or the head loads (design specification,
       section 2.3).
     - idle-power check of the fixed-outline layout (5.7%)
     - covered
   * - C1
     - The clock tree is one stock build. No script places the root buffer,
       the root gates or the test clock selects of design specification,
       section 7.1, and the recorded clock skew of 0.83 ns is not explained.
     - serious
     - The clock tree stage finds the pad net, the seven root gates and the
       three selects by query, puts a root buffer at the core centre with
       the gates around it and each select beside its clock pad, and builds
       the tree through them. The 0.83 ns is the pad's falling edge at the
       lockup latches and the ``spi_miso`` flop, not the tree.
     - run record Clock root and gate groups, whole sign-off run of this
       layout
     - covered
   * - C2
     - The idle check divides idle power by the bright-source burst, the
       largest window of the workload run, and not by full load.
     - serious
     - Full load is the sustained window of the workload run (design
       specification, section 2.3). The check judges idle against it and
       prints the burst ratio beside it.
     - idle-power check of this layout
     - covered
   * - C3
     - The sign-off power check and the idle check read 52.9 and 36.9 mW of
       standard-cell power in the burst from the same pin activities.
     - serious
     - A hand calculation of one scan flop from its Liberty tables agrees
       with the idle check. The sign-off engine counts each scan flop's
       clock-pin group without a condition on top of the group that holds.
       That is listed as a fault of the command, and the idle ratio is taken
       from the idle check.
     - run record Idle against full load, and two power engines
     - covered (sign-off power figures open as a fault of the command)
   * - C4
     - The interface specification leaves open the rings across a stop and
       restart and across configuration writes, FLUSH_CYCLES while stopped,
       field bits above WIDTH, reads of COMMAND, the wrap rule below OFFSET,
       a start that meets 128 out-of-range entries and an event of other
       channels during a scan, and the drops of a lone port are not tested.
     - serious
     - Each outcome is specified as the RTL gives it (interface
       specification, sections 3.1, 3.2, 4.3 and 4.5), the model follows,
       and directed cases check each. Two cases that the pins cannot show
       stay in the verification plan's known misses.
     - ``test=ring``, ``test=regs``, ``test=limits``
     - covered
   * - C5
     - The test-mode reset bypass is built of generic gates, so the crossing
       check takes ``rst_n`` into every register under scheme ``other``.
     - minor
     - Each test-mode reset select is one kept mux cell in
       ``xch_reset_mux``. ``rst_n`` now reaches only reset synchronizers
       (scheme ``reset``) and the 49 SPI frame and output flops, which keep
       scheme ``other`` with their reason.
     - crossing check, run record Test-mode reset bypass on mux cells
     - covered
   * - E1
     - In the netlist of release 1.0, 6,657 of the 7,692 registers have a
       load enable built as a multiplexer that feeds the flop's output back
       (about 16,000 cells), and no register has a clock gate of its own.
       The idle statement of the requirements presumes register-level
       gating, and the pair count was chosen from this ungated count.
     - serious
     - Synthesis takes no enable at the chip level, so every register word
       of 8 bits or more with a load condition, and each entry of an array
       written by address, has a clock gate instance below its block gate,
       with ``scan_en`` as test enable (design specification, section 2.4).
       The count fell to 26,841 cells with three pairs and 33,255 with four,
       so the chip has four pairs, as planned.
     - run record Register clock gates and pair count, whole sign-off run
       of release 2.0
     - covered
   * - E2
     - The README's layout picture was drawn from an earlier layout than
       that of release 1.0, and nothing redraws it.
     - minor
     - ``make picture`` draws it from the final DEF and stamps the PNG with
       its generator and the DEF's SHA-256 sum. ``make handoff`` stops while
       the committed picture shows another layout, and each release commits
       the picture of its own layout.
     - ``make check_picture``, ``make check_faults_handoff`` (stale picture
       case), release 2.0 hand-off
     - covered
   * - E3
     - The release record of 1.0 gives the release run's verdict as a
       placeholder, and the README gives a run time for ``make signoff`` that
       the release record contradicts (45 against 64 minutes).
     - minor
     - Both are corrected from the release run's log and time: SIGNOFF PASS,
       and 64 minutes from a clean checkout.
     - run record Release 1.0
     - covered
   * - E4
     - Most hold cells sit at SRAM inputs, set by the SRAMs' input hold time
       (up to 1.38 ns at the slow corner). Clocking the SRAMs early on purpose
       was not tried.
     - minor
     - Listed as open in the README with the figure of release 2.0 (1,038
       of its 1,237 hold cells sit at SRAM inputs). A later change, not part
       of release 2.0 or of the ECO of release 2.1, which adds no hold cell
       (1,038 of 1,237 hold cells at SRAM inputs on the ECO layout). Closed
       with G1 in release 3.0.
     - clock report of release 2.0 and of release 2.1 (hold cells by
       endpoint class); G1
     - covered by G1
   * - F1
     - Control mutants 91 (low-entry wrap compare of engine 3 inverted) and
       95 (mirror high word of engine 3 loaded in every cycle of its half)
       survive the sign-off mutant check of release 2.0, and both are
       reachable from the pins with no case that reaches them.
     - serious
     - Two cases in ``test=ring`` on the frozen RTL of 2.0 (design and draw
       unchanged). Stops stored out of timestamp order give a ring word whose
       high entry is newer than the start over older entries, and the case
       fails on mutant 91, which the mutant check now catches. A stop cannot
       wait at a full ring while the mirror slot of the start before it is
       still in the lanes, so the second case comes as close as the design
       allows. It fails on a broken mirror load but not on mutant 95, whose
       extra loads never reach a pin. Mutant 95 stays a listed miss with
       that reason.
     - verification plan, section 5.1 (27 of 30 and 19 of 20); sign-off
       mutant check of both configurations in the release run of 2.1
     - covered, 95 a listed miss
   * - F2
     - The ID register reads 0x58434801 in release 1.0 and in release 2.0,
       so host software cannot tell which chip it talks to.
     - moderate
     - Release 2.1 reads 0x58434802 (ECO, interface specification).
     - testbench ID reads in every state; ECO sign-off run of 2.1
     - covered
   * - F3
     - The record of 2.0 gives the worst slack of each mode but not the
       limiting setup path of each mode or the worst hold path at each
       corner.
     - minor
     - The release record of 2.1 gives them, with report lines.
     - run record Release 2.1, section 3
     - covered
   * - F4
     - The strict copy of the kit's antenna deck ran once on the GDS of 1.0
       and never on 2.0, while an ECO reroutes nets.
     - minor
     - ``make check_antenna_strict`` runs it on the final GDS and gives the
       markers, the worst ratio of the routed database and the run time. It
       was run once on the GDS of 2.1 and is not part of ``make signoff``.
     - run record Release 2.1, section 4
     - covered
   * - F5
     - The README lists the four-state check among the own checks of the
       final layout, but ``make xcheck`` simulates the RTL and never the
       routed netlist.
     - minor
     - ``make xcheck-final`` runs the same bench on the final netlist with
       the cell models, beside the RTL run, and ``make signoff`` runs both.
       The README says which netlist each own check reads.
     - ``make xcheck-final``, ``make check_faults_final`` (open status pad
       case), release run of 2.1
     - covered
   * - G1
     - 1,038 of the 1,237 hold cells of the 2.1 layout sit at SRAM inputs.
       The SRAM input hold time reaches 1.38 ns at the slow corner, while
       the balanced tree clocks the SRAM pins at about the latency of the
       registers that launch into them (offsets of -0.05 to +0.23 ns at the
       slow corner on the 2.1 layout).
     - serious
     - The twelve SRAM clock pins are scheduled early: each SRAM has a leaf
       buffer fed from the first tree buffer below its block gate. The
       design specification, section 7.3, gives the planned offset at each
       corner from the SRAM hold and setup times and the launch flops'
       clock-to-output, the setup slack that it spends and the read paths
       that it gains. ``make clock_report`` measures the offset of each
       SRAM at each corner and fails below the plan.
     - ``make clock_report``, ``make check_hold_cells``, run record
       Release 3.0
     - covered
   * - G2
     - The limiting functional setup path of 2.1
       (``u_engine[0].u_bank_odd.s4_addr[5]`` to ``s4_data[3]``, +0.647 ns)
       passes through ``hold16135``, a 0.66 ns delay cell on the register's
       output stem, so the hold repair of one load slows every load of the
       net.
     - moderate
     - Hold is repaired at the pin of each endpoint that misses, one delay
       cell a round, where the endpoint's setup slack can take it. The
       tool's repair only takes what is left, with 0.90 ns of setup slack
       kept, and a hold ECO on the extracted routes mends the last misses
       the same way. The clock report lists the hold cells on the 100 worst
       setup paths of each corner. On the release layout one lies on them at
       the slow corner, at the scan-data pin of ``s4_data[5]`` of engine 1's
       even bank, the endpoint of one of those paths (a lockup latch of the
       SPI domain into the pin), and none on a stem that a setup path shares.
     - ``make clock_report`` (setup path report), run record Release 3.0
     - covered, one cell at a path's own endpoint (listed, no longer
       needed after H1)
   * - G3
     - The layout has no spare cells, so any change needs new cells in the
       base layers, as the ECO of 2.1 did.
     - moderate
     - Clusters of spare cells (NAND2, NOR2, inverter, buffer, MUX2, XOR2,
       AOI21, resettable flop) on a lattice over the standard-cell rows,
       every row within 150 um of a cluster (design specification, section
       12), with a hand-off list.
     - ``make check_spares``, ``make check_faults_final`` (cluster taken
       out), ``make handoff``
     - covered
   * - G4
     - ``status[0]`` is a decode of busy flags from across the core that
       reaches a level-only pad through gates alone, so besides the DRAIN
       pulses it can glitch when those flags change together.
     - minor
     - The integration notes state that both status pins are asynchronous
       to any board clock and must be synchronized and filtered by the
       reader. Release 3.1 drives both pins from registers (interface
       specification, section 2), and a reader then needs no filter.
     - integration notes, sections 1.2 and 1.3
     - covered
   * - G5
     - The worst antenna ratio of the routed 2.1 database is 199.41 of a
       limit of 200 (``net9153``), so the layout meets the rule with no
       margin.
     - minor
     - After detailed routing, bridges on the detailed routes take every
       ratio 15% under its limit, and ``make check_antenna_margin`` fails
       over 90% of the limit.
     - ``make check_antenna_margin``, ``make check_faults_final`` (raised
       ratio), run record Release 3.0
     - covered
   * - G6
     - The record of 2.1 says that a one-off property check of the engine
       showed that mutant 95's loads never reach a pin, and its harness is
       not in the repository, so no committed run supports the claim.
     - minor
     - ``make formal_mutants`` runs a committed property check on the
       surviving mutants and on mutant 91, which reaches a pin and must
       fail (verification plan, section 9).
     - ``make formal_mutants``, run record Release 3.0
     - covered
   * - H1
     - The limiting functional setup path of 3.0 (+0.913 ns, slow corner)
       is not a functional path. It runs from ``scan_lockup_2_1``, open on
       the SPI clock in functional mode, to the scan-data pin of
       ``u_engine[1].u_bank_even.s4_data[5]`` on the core clock, and the
       delay cell ``hold_end16929`` was placed for that pin's functional
       hold check. With ``scan_en`` at 0 the pin is never selected, yet the
       two asynchronous clocks are timed there as if related, because the
       crossing bounds cover only the functional crossings. On the 3.0
       layout 8 such paths had no bound, of 200 endpoints reached from
       another clock.
     - moderate
     - In the constraint patch of release 3.1, each path in functional mode
       from the element before a scan-data pin (lockup latch, ``spi_miso``
       flop or scan-in pad) to that pin where the two clocks differ, found
       by query, gets the crossing bound of the design (7.5 ns on the data
       path, no hold check) with its reason, in place of related-clock
       timing (design specification, sections 3.3 and 13.6). A false path,
       as first written, failed the sign-off command's check that every
       crossing has a bound. No path between clocks is then left uncovered,
       and the limiting functional path on the 3.0 layout is
       ``delay_high[2]`` to ``relative_high[31]`` at +0.924 ns.
       ``hold_end16929`` stays, since the base layers are frozen, and is no
       longer needed.
     - run record Release 3.1, sections 2 and 6
     - covered
   * - H2
     - No change has been made with the spare cells. The ECO scripts of 2.1
       place new base-layer cells, and nothing maps logic onto a spare
       cluster, connects a spare flop to the clock tree and the reset, or
       proves that the base layers are untouched.
     - moderate
     - Release 3.1 is made on the spare cells alone. A mapping script puts
       the patched logic onto spare gates of one cluster over existing nets,
       each network proved by an SMT solver, and the layout script joins the
       spare flops to a named clock branch and the reset tree and checks
       every cell's master, place and orientation (design specification,
       sections 12.4 and 13). The ECO's sign-off configuration allows no
       cell added, removed, moved or resized.
     - run record Release 3.1, sections 4 and 6, and ``make check_spares``
       with the list of cells taken
     - covered
   * - H3
     - 3.0 misses its full-load power goal by 0.026 mW after one attempt,
       and its record names the likely cause (about 0.6 pF of SRAM clock
       branch wire) without a figure per net.
     - minor
     - Read from the typical power report of the 3.0 layout. The 12 SRAM
       leaf nets carry 0.044 pF (0.023 mW), and the 4 tap nets that feed
       the SRAM leaf buffers (``clknet_0__00824_``, ``_00827_``,
       ``_00830_``, ``_00833_``) 0.860 pF (0.198 mW), so the SRAM branches
       take 0.904 pF (0.221 mW). The 4 other taps of the same tree buffers
       take 0.313 pF (0.086 mW), and the other taps at that level have a
       median of 0.044 pF. Of the tap wire, 0.499 pF serves only the SRAM
       leaves, 0.096 mW at the typical corner's 0.1914 mW per pF. The miss
       stays listed with this cause, because a metal-only change cannot
       move the tree.
     - run record Release 3.1, section 3
     - covered, miss listed
   * - I1
     - The spare plan places flops by their distance to the data alone. In
       release 3.1, ``spare_45_dfrbp_1`` (the ``status[1]`` register) hung
       on the free-branch leaf ``clknet_leaf_13__01014_`` 188 um from its
       buffer. The leaf's other sinks arrived 42 to 46 ps later at the slow
       corner, and the flop's clock pin had the design's worst clock slew
       (74.9 ps typical, 119 ps slow).
     - moderate
     - Each spare flop has a clock leaf of its own (bound 30 um, worst
       14.4 um). The clock tree stage places a ``sg13g2_buf_2`` beside every
       spare flop before the tree is built and feeds it from a clock gate of
       the spares beside the root buffer, whose enable is tied low, so that
       the branch draws no power until a change opens it by tying the enable
       high, after which it runs in every state. The tree builder balances
       that branch with the others, so a change needs no clock connection
       and adds no load to a leaf. The bound is derived from the leaf's slew
       and skew budget (design specification, section 12.1), and the stage
       stops on a flop beyond it. The free branch itself could not serve:
       its 12 leaves stand near the control block, a median 517 um from the
       spare flops of 3.0. A first version with the branch running in every
       state raised the idle power of the own check from 1.59 to 3.29 mW and
       the full load over its bar, so the gate was added. The mapping script
       adds the distance from a spare flop to its leaf to the cost of its
       cluster.
     - ``make check_spares`` (own leaf and leaf reach of every free spare
       flop), ``make check_faults_final`` (a spare flop moved from its leaf,
       and one with its clock tied again), run record Release 4.0 (largest
       spare-flop-to-leaf distance 14.4 um, at which the opened branch gives
       the flop's clock pin 37.1 ps of slew at the slow corner)
     - covered
   * - I2
     - The crossing bounds of 3.1 are figures of the 133.3 MHz design:
       7.5 ns on FIFO words, the SPI frame, the response, the port soft
       resets and ``rst_n``, 5.0 ns into synchronizer inputs, 45.0 ns from
       ``spi_cs_n``, and 7.5 and 12.0 ns on scan data (H1). At 150 MHz each would bound its crossing by a
       period 12.5% longer than that of the clock that it serves.
     - moderate
     - Each bound is written from the period of the clock whose timing it
       protects, and its reason names that quantity: one core period, two
       thirds of it into a synchronizer, 40 ns more from ``spi_cs_n`` and
       the 4.5 ns input delay more from a scan-in pad (design
       specification, section 3.4). Both configurations read the same
       constraint files, with the clock periods as variables of their
       functional mode, and the scan-data bounds of H1 stand in the
       constraints from synthesis on.
     - early sign-off run of both configurations in CI, which lists the
       bounds as read (25 exceptions on 543 endpoints and 84.5 ns of maximum
       delay at 133.3 MHz; 25 on 1,086 endpoints of two functional modes and
       151.2 ns at 150 MHz), and the constraints
     - covered
   * - I3
     - CI took 21 minutes at ac8ec7d against its 20-minute aim, after the
       synthesis, bench and early run of the 3.1 ECO joined the landing
       checks.
     - minor
     - CI of 4.0 holds the aim. The ECO's checks left CI with the ECO, and
       the rebuild of older releases from their commits is not part of CI.
     - CI run of 116833e, the last code commit of 4.0, alone on the
       machine: 6 passed, 0 failed in 13.3 min
     - covered
   * - I4
     - The 3.1 layout carries ``hold_end16929``, a delay cell on the
       scan-data pin of ``u_engine[1].u_bank_even.s4_data[5]`` that serves
       no functional check since H1. The two status registers are spare
       flops outside the scan chains, so they and the mux before
       ``status[0]`` are not tested by scan.
     - minor
     - In 4.0 the status registers are ordinary registers of ``xch_regs``
       on the free core clock, ``status[0]`` on chain 1 and ``status[1]`` on
       chain 2, and the chains shift all 9,390 registers. Hold repair takes
       a scan-data pin only from the shift scenes, the one mode that selects
       it (design specification, section 7.4). ``hold_end16929`` is gone
       with the 3.1 layout, and so is the cell that the routed hold ECO of a
       first 150 MHz run put on ``u_rx_b.push_data[1]/SCD`` for a functional
       check.
     - ``make scan-sim-final``, ``make check_hold_cells``, run record
       Release 4.0 (9,390 scan flops of 9,390 registers, 35 hold cells on
       scan-data pins of the final layout, all placed for shift)
     - covered
   * - J1
     - A change that takes one spare flop of 4.0 must open the one clock gate
       of all spares, which starts 74 leaves and 43 buffers (0.83 mW in the
       branch and 0.53 mW in the spare flops' clock pins on the first 4.0
       layout, full load 26.556 mW), and the ECO scripts do not write that
       connection, so no spare flop of 4.0 can be used by a metal-only
       change as documented.
     - moderate
     - The gate of the spares and its branch are gone. Each spare flop keeps
       a leaf buffer of its own within 30 um, whose input is on a tie cell
       of its cluster. A change moves that input to the nearest tap of the
       clock tree that it needs, a net that drives leaf buffers, within the
       reach of the tap's driver (30 um for ``sg13g2_buf_2`` up to 330 um for
       ``sg13g2_buf_16``), so only that flop's clock starts and it arrives
       with its neighbours. ``flow/eco_spares.tcl`` writes the connection
       (design specification, section 12.3).
     - ``make eco_spare_trial`` and ``make eco_spare_trial_power`` on a copy
       of the 5.0 routed layout (run record Release 5.0, section 6);
       ``make check_spares`` (leaf tied low) and ``make check_faults_final``
       (a free spare flop with a running clock)
     - covered
   * - J2
     - Nothing simulates the 150 MHz grade at its clocks. The locked bench
       runs its port clocks at 10 ns, so the port FIFOs were never run with
       112.5 MHz ports against a 150 MHz core.
     - moderate
     - An own bench beside the locked one streams both ports at full rate
       with 8.889 ns port clocks into the core at 6.667 ns and compares every
       counter and histogram bin with the model. It checks that no event is
       dropped or lost and sees order through same-slot pairs of both ports
       (verification plan, section 11).
     - ``make bench_fast_grade`` in CI (499.95 events per 1,000 core cycles,
       7,000 events, 0 dropped, 0 of 2,048 bins differ);
       ``make check_faults_fast_grade`` (the core at 7.5 ns drops 97 and 105
       events and the bench fails)
     - covered
   * - J3
     - The limiting 150 MHz path of 4.0, ``u_engine[0].u_scan.fifo_read_ptr[0]``
       to ``front_bound[29]``, runs 823 um of wire inside one unit, so the
       scan unit of engine 0 is spread over a large part of the core, which
       costs switching power on every cycle that it runs.
     - minor
     - ``make unit_report`` gives each unit's box, inner box and wire at a
       stage. The scan units stand in their regions along the ring's pin
       edge, because the ring's data pins span its 784 um width, and their
       clocks now stop with their words (section 3 of the run record). The
       merge stands at the core centre, from where its bus runs to all four
       engines, the readout's gather and read register below the SPI block,
       and each pair's readout part with its banks.
     - unit reports of the 4.0 and 5.0 layouts (run record Release 5.0,
       section 7)
     - covered
   * - J4
     - The 150 MHz grade's full-load power of 4.0 (28.5 mW) is the bench
       figure scaled with all of it taken as switching power, and the
       integration notes give no power by mode.
     - minor
     - The integration notes give idle, full load and burst, standard cells
       and SRAMs apart, at the bench's clocks from the own power check, and
       the 150 MHz figures scaled by 150 / 133.3 with leakage left unscaled.
     - own power check of the release layout (run record Release 5.0,
       section 5); integration notes, section 3.2
     - covered
