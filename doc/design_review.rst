.. ============================================================================
.. design_review.rst: review findings, fixes and covering runs
.. ============================================================================

=============================
Sargasso-XCH design review
=============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it,
and the findings below were fixed in the design specification and the interface
specification. Rows R1 to R14 come from that review, rows S1 to S4 from a
second review of the same kind, and row S5 from the idle-power check of the
trial layout, which changed the clocking of the port FIFOs. A row is planned until its covering testbench run, layout run or sign-off
run has been made and passed, and covered after that. The testbench runs
were passed by the sign-off command's bench check on the trial netlist's
RTL, and the placed run and the first whole sign-off run are recorded in the
run records. That sign-off run passed hold in every mode at both corners,
the grid and IR drop checks on every SRAM, and capture-mode timing. The findings are given in the following table.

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
