.. ============================================================================
.. specification.rst: design, clocking, memories, floorplan, grid and test
.. ============================================================================

==================================
Sargasso-XCH design specification
==================================

1 Design
========

Sargasso-XCH is an eight-channel time-correlation histogram processor for
IHP SG13G2. Two four-channel TDC front-ends send 36-bit events over 12-bit SDR
buses with forwarded clocks. A receiver per port assembles the events and
writes them into an asynchronous FIFO. A merge unit issues both streams in
timestamp order onto one event bus, which feeds four pair engines. Each engine
keeps its recent stops in a ring SRAM. On each start it scans the ring from
the newest entry, turns each start-to-stop delay into a 9-bit bin, and
increments that bin in one of two histogram SRAMs (even and odd bins). A
daisy-chained SPI slave on its own clock loads the configuration and reads and
clears the histograms between acquisitions.

Release 4.0 is one layout in two speed grades, which differ only in the core
and port clocks. The core clock is four times each port's event rate in both,
so every cycle ratio of the design is the same. The grades are given in the
following table.

===============================  ==============================  ==============================
Item                             133.3 MHz grade                 150 MHz grade
===============================  ==============================  ==============================
Core clock ``clk_core``          133.3 MHz (7.5 ns)              150 MHz (6.667 ns)
Port clocks, A and B             100 MHz (10 ns)                 112.5 MHz (8.889 ns)
Control clock ``spi_sclk``       10 MHz (100 ns)                 10 MHz (100 ns)
Events per port                  33.3 M events/s                 37.5 M events/s
Events merged                    66.7 M events/s                 75 M events/s
Core cycles per port event       4                               4
Port input window                1.0 to 4.5 ns after the         1.0 to 4.5 ns after the
                                 forwarded clock                 forwarded clock
Control pins                     40 ns input and output delay    40 ns input and output delay
Scan shift                       25 MHz (40 ns) on ``clk_core``  25 MHz (40 ns) on ``clk_core``
Core                             1,905.12 um square, 53%         1,905.12 um square, 53%
Die                              2,692 um square                 2,692 um square
Pads                             64: 42 signal, 22 supply        64: 42 signal, 22 supply
Sign-off configuration           ``sargasso_xch``                ``sargasso_xch_150``
===============================  ==============================  ==============================

The front-end's output timing does not scale with its clock, so the port
input window is the same in both grades. The function, registers, ID
(0x58434803), pins and pad order of both grades are those of release 3.1.
The layout is built at the clocks of the 150 MHz grade and signed off
against the limits of each grade.

What is observable at the pins (ports, event and frame formats, registers,
access outcomes and resets) is defined in the Sargasso-XCH interface
specification and is not repeated here. The chip is one flat level,
``sargasso_xch``, with the 64-pad ring and twelve SRAMs, and its cell count at
synthesis is given in section 1.7. A flat layout is the simplest to close at
this size, and there is no hardened partition.

1.1 Units
---------

The number of pairs is the parameter ``NUM_PAIRS`` of ``xch_core``, which is 4
as planned. Release 1.0 had three pairs, chosen from a trial synthesis without
register clock gates that counted 44,626 cells with four pairs and 36,184 with
three against the planned 31,000. In release 2.0 the registers with a load
condition are clocked through gates of their own instead of holding through a
load multiplexer (section 2.4), and the chip has four pairs again. The floorplan
of section 5 is derived for four pairs, and the register map (interface
specification, section 4) has pairs 0 to 3.

The RTL units are listed in the following table, one module per file.

==================================  =============  ==========================================
Module                              Clock          Function
==================================  =============  ==========================================
``sargasso_xch``                    all            pads, test clock selects, ``xch_core``
``xch_core``                        all            units below, event bus, readout pipeline
``xch_rx``                          port           capture, deframing, framing check
``xch_async_fifo``                  port, core     16 x 36-bit FIFO with Gray pointers
``xch_merge``                       core           timestamp-order merge, event bus driver
``xch_engine``                      core           channel filter, input FIFO, ring, scan,
                                                   binning, bin queues
``xch_hist_bank``                   core           read-modify-write pipeline of one bank
``xch_readout``                     core           bank read data to the SPI logic
``xch_spi``                         ``spi_sclk``   48-bit frame register, daisy-chain output
``xch_regs``                        core           registers, command execution, counters
``xch_sync``, ``xch_reset_sync``    any            synchronizer wrappers
``xch_clock_gate``                  any            wrapper of ``sg13g2_slgcp_1``, block
                                                   and register clock gates
``xch_clock_mux``                   any            wrapper of the test clock select
``xch_sram_ring``, ``_bank``        core           wrappers of the two SRAM macros
==================================  =============  ==========================================

1.2 Pipelines
-------------

Each unit is pipelined for its clock as given in the following table. A stage
ends at a register.

===============  ===========================================================
Unit             Stages
===============  ===========================================================
Receiver         capture flops at the pads (12 data, 1 frame), deframer,
                 FIFO write with Gray pointer update
FIFO             each pointer through two synchronizer stages
Merge            head select by timestamp and wait count, event bus register
Engine           bus register at the engine input, input FIFO and front
                 register, ring access issue, SRAM read, read data
                 register, two-lane subtract, range decision and bin,
                 bin queue push
Histogram bank   S1 queue pop and read address, S2 read data at the SRAM
                 pins, S3 select and saturating increment, S4 write,
                 H1 and H2 write history
Readout          bank read data, even or odd select near the stack, pair
                 select beside the SPI logic (no multicycle path)
===============  ===========================================================

The merge compares the two FIFO heads as a signed 32-bit difference, which
lets the timestamps wrap. A head that is alone waits ``MERGE_WAIT`` cycles from
its own arrival at the read side, and a backlog behind a silent port drains at
one event per cycle.

An engine handles the events of its start and stop channels in order. They
pass from the bus register into an 8-entry input FIFO and a front register.
The engine's ``bus_ready`` is a register, and the merge issues only while it is
asserted in every engine. It stays asserted while the entries stored, the push
of this cycle, the event now on the bus, the event that the merge may issue now
and one more fit in the 8 entries. A pop in the same cycle is not counted,
which keeps the event control out of the ready path. Ready can therefore fall
one entry earlier than needed, and no event is ever pushed into a full FIFO.

A stop is written into one 32-bit half of a 64-bit ring word (by bit mask) in
one cycle. The ring is kept as a head pointer and a count of live entries (0 to
128), and the tail is the head minus the count. A register mirrors the newest
ring word. A start is scanned from that register first and then from the SRAM
toward the tail, one word (two entries) per cycle, through two 32-bit
subtractors. Delays are classified and the scan ends as in the interface
specification, section 3.1.

Each scan slot carries the distance of its word's upper entry below the head,
and the distance grows by one with each write while the slot is in flight. At
the end of a scan the count is set from that distance, which removes the ending
entry and every older one without a pointer subtraction. Slots issued past the
end then lie beyond the new count and are ignored. A scan also ends when its
read distance passes the count, so it needs no returned data to stop. The read
data is registered before the subtractors, and the end is known three cycles
after its read was issued. The next event takes the SRAM port in the cycle after
the last read. A flush sets the count to 0, and a write into a full ring
overwrites the oldest entry and leaves the count at 128. Both wait until no
slot is in flight, because a slot is judged against the tail of its own start.
Each lane sends its bin to the even or odd bin queue (8 entries each) by the
bin's lowest bit, and a queue that is nearly full stalls the scan.

1.3 Histogram banks
-------------------

Each bank is one 256x32 two-port SRAM with its pipeline. Port A reads and port B
writes. A read sees a write only if the write completed at least one edge
earlier, and a read and a write of one address at the same edge give undefined
data, because the macro resolves no conflict. The pipeline therefore keeps the
write in S4 and the two writes after it (H1, H2), compares the S3 address with
all three, and takes the newest match instead of the SRAM data. The H1 and H2
compares are made a cycle early against the S2 address. The one-cycle loop then
holds only the S4 match, a 9-bit compare, a 32-bit saturating increment and a
select. Readout, clear and bin writes use the same ports, and only while the
acquisition is stopped and drained. The clear writes all banks in parallel in
256 cycles (1.92 us at 133.3 MHz, 1.71 us at 150 MHz).

1.4 Event bus and flow control
------------------------------

The event bus is registered at the merge and again at each engine input, and
its fan-out to the four engines takes a full cycle on each leg. An engine
stalls the merge through its ``bus_ready`` (section 1.2) before its input FIFO
can overflow. The merge can issue one event per cycle, twice the full input
rate, to recover from engine stalls and from a frequency offset between the
front-end and core oscillators.

1.5 SPI
-------

The ``spi_sclk`` domain holds only the 48-bit frame register, its bit counter
and load control, and the response-valid synchronizer. The core synchronizes
``spi_cs_n``, and on its rising edge takes the frame register, which is stable
because ``spi_sclk`` has stopped. It then holds the 40-bit response and a
response-valid level until the next rising edge of ``spi_cs_n``. The level is
synchronized in the ``spi_sclk`` domain during the first eight bits of the next
frame. After the eighth rising edge the response, or ``NO_RESPONSE`` if the
level is low, is loaded into bits 47:8 of the frame register. Bits 7:0 keep the
command bits just received.

1.6 Throughput
--------------

A port delivers one event per three beats, and the merged stream is at most
one event every two core cycles, 66.7 M events/s in the 133.3 MHz grade and 75
M events/s in the 150 MHz grade. The worst case for one engine is a start
channel on one port and a stop channel on the other, both at full rate, which
gives one start and one stop every four cycles. The mirror register holds the
two newest entries. With four stops between a start and the far end of its
window (stops below the offset included), the start needs two SRAM reads and
the stop one write, three of four ring port cycles. The start's four bins
reach the banks at no more than one per cycle per bank. The goal is 500 merged
events per 1000 core cycles with no loss.

1.7 RTL freeze
--------------

The RTL of release 1.0 was frozen on 2026-12-24, after the port FIFOs gained
the clock gates of section 2.3, with 36,208 cells at synthesis, and its core
outline was fixed at the same time. Release 2.0 has four pairs and the register
clock gates of section 2.4. Its RTL is frozen again, and its core outline
(section 5) was fixed at that freeze, on 2026-12-24, with 33,255 cells at
synthesis (registers and logic, without buffers, ties and pads). After a freeze, an RTL change needs a reason
from a report, a review or a failing test, and that reason is given with it.

Release 2.1 is an ECO on the frozen RTL of release 2.0 and changes two
things seen at the pins. ``status[0]`` is high while STATUS.RUN or
STATUS.DRAIN is set, so that after a stop the host can wait on the pin until
the engines have drained and the histograms can be read. Release 2.0 drove
the pin from RUN alone. The ID register reads 0x58434802 to tell the
releases apart, and release 2.0 read 0x58434801. No register is added or
removed.

Release 3.0 takes the function of 2.1 into the RTL sources (the ``status[0]``
decode and the ID) and is rebuilt from them on the outline, pads and
constraints of 2.0, with 33,197 cells at synthesis. It changes the clocking of
the SRAMs (section 7.3), the hold repair (section 7.4) and adds spare cells
(section 12). Its RTL is frozen, and no RTL change was needed by a report of
the re-spin.

Release 3.1 is a metal-only ECO on the routed layout of release 3.0
(section 13), and its RTL change is a patch on a copy of the frozen sources. Both
status pins are driven from registers on the core clock, so that
``status[0]`` stays high after a stop only until the drain of that
acquisition ends and no decode glitch reaches a pad. The ID register reads
0x58434803. The two registers are spare flops, and no cell is added.

Release 4.0 takes the function of 3.1 into the RTL sources, with both
status registers as ordinary registers of ``xch_regs`` on the free core
clock, and is re-spun from them in the outline, pad ring and pins of 3.1 at
the clocks of the 150 MHz grade. Synthesis at those clocks gives 34,184 cells
(9,390 registers and 24,794 logic cells, without buffers, ties and pads).
The RTL was frozen at the first placement with no change, because the
functional setup slack at the slow corner was +0.499 ns with ideal clocks,
7.5% of the 6.667 ns period (section 9.2). The changes of release 4.0 are in
the layout: the SRAM clock taps (section 7.3), the hold repair at scan-data
pins (section 7.4) and a clock leaf of its own for each spare flop (section
12.1).

Release 5.0 keeps the function, registers, ID, pins, outline and both grades
of 4.0 and lowers its power. Its RTL adds clock gates to the words that held
under the engine gates and to the FIFO arrival stamps, and opens an idle
engine's gate only for events that concern it (sections 2.3 and 2.4).
Synthesis gives 33,588 cells (9,390 registers and 24,198 logic cells) and
319 clock gates, against 199 in 4.0. The RTL was frozen at its first
placement, on 2026-12-26, where the own power check read 8.84 mW of
standard-cell power at full load against 15.94 mW for the placement of 4.0,
and the functional setup slack at the slow corner was +0.484 ns with ideal
clocks at 6.667 ns.

2 Clocks and modes
==================

2.1 Clocks
----------

The clocks are defined in the following table, with the period of each
grade. The four functional clocks are asynchronous to each other.

=============  ==============  ==========  ==========  ===========  ==========  ================
Clock (SDC)    Source port     Period,     Period,     Setup unc.   Hold unc.   Modes
                               133.3 MHz   150 MHz
=============  ==============  ==========  ==========  ===========  ==========  ================
``clk_core``   ``clk_core``    7.5 ns      6.667 ns    225 ps       50 ps       func
``porta_clk``  ``porta_clk``   10 ns       8.889 ns    300 ps       50 ps       func
``portb_clk``  ``portb_clk``   10 ns       8.889 ns    300 ps       50 ps       func
``spi_sclk``   ``spi_sclk``    100 ns      100 ns      300 ps       50 ps       func
``clk_scan``   ``clk_core``    40 ns       40 ns       225 ps       50 ps       shift, capture
=============  ==============  ==========  ==========  ===========  ==========  ================

One set of constraint files serves both grades. The functional constraints
read the core and port clock periods from the variables ``CORE_PERIOD_NS``
and ``PORT_PERIOD_NS``, which the sign-off configuration of each grade sets
for its functional mode and the flow sets to the values of the 150 MHz
grade. Every bound that follows from a clock period is written from these
variables (section 3.4).

Timing holds at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at
the fast corner.

2.2 Modes
---------

Each sign-off mode is set by case analysis on the two test pins, as listed in
the following table. In test mode a clock select at the root of each port
domain and of the SPI domain takes ``clk_core``, and all flops run from the
core clock pad.

=========  =============  ===========  ==============================  ===============================
Mode       ``test_mode``  ``scan_en``  Clocks                          Constraints
=========  =============  ===========  ==============================  ===============================
func       0              0            four functional clocks          ``constraints/func.sdc``
shift      1              1            ``clk_scan`` in all domains     ``constraints/shift.sdc``
capture    1              0            ``clk_scan`` in all domains     ``constraints/capture.sdc``
=========  =============  ===========  ==============================  ===============================

Functional and shift modes are closed at each sign-off run. Capture mode joins
them at the first full sign-off run. In capture the port and SPI domains take
the scan clock through their short local trees, while the core tree is up to
3.5 ns long. Paths between domains, asynchronous in func, are then timed as
synchronous paths at 40 ns. Setup has ample room, and hold across the unequal
trees is repaired like any other hold path. A repair on a crossing must stay
within the crossing's maximum delay of section 3.4.

2.3 Clock gating and idle
-------------------------

Idle (armed, no events) must draw at most 15% of the standard-cell power at
full load, both taken from testbench activity at the typical corner. Full load
is the sustained window of the workload run, in which both ports deliver events
at full rate and the merged stream carries the throughput of section 1.6. The
bright-source burst is the peak for the grid (section 6.2) and is not the
reference for idle.

Gating at the registers alone (section 2.4) does not reach the limit, so a
block clock gate sits at the root of each engine (its scan logic and both bank
pipelines), of the merge datapath and of the register file in the core, and of
each receiver's deframer in the port domains. Each block gate drives one buffer
and a balanced subtree. It takes its enable from the stage before the logic
that it clocks (the FIFO not-empty flag for the merge, the merge output
register for the engines, the captured frame bit for a deframer), and opens one
cycle before its first event. From release 5.0 an idle engine's gate opens
for an event on the merged bus only when the event is on the engine's start
or stop channel, or while its ring holds stops or a flush waits, because an
event of another channel changes nothing in an engine with an empty ring.
Its busy flag keeps the gate open while the engine or its banks work.

Each port FIFO has two more block gates. The storage gate in the port domain is
open only in a cycle that writes an entry. The read gate in the core opens while
the synchronized write pointer moves past entries without a stamp, or while the
head register loads, and clocks the arrival stamps and the head. Before these
gates, the 576 storage flops of each FIFO with their port-clock branches and the
192 stamp flops took 6.0 of the 8.9 mW of idle standard-cell power in the
idle-power check of the trial layout.

In idle only the capture flops, the FIFO pointers and their synchronizers, the
activity detectors and the clock trunk up to the block gates still toggle.
The spare flops and their own leaf buffers have their clock tied low
(section 12.1), so they draw no clock power until a change takes a spare
flop. Each SRAM holds ``MEN`` low when not
accessed, and its clock then draws no internal power.

2.4 Register clock gates
------------------------

Below the block gates, every register word of 8 bits or more that has a load
condition has a clock gate of its own, and so does each entry of a register
array written by address (FIFO words, arrival stamps and queue entries). Words
that share a load condition share one gate. Each gate is an
``xch_clock_gate`` (``sg13g2_slgcp_1``) on the unit's clock, below the unit's
block gate. Its enable is the load condition, and its test enable is
``scan_en``, so that scan shift clocks every flop. The word behind it loads on
every edge of the gated clock and has no hold path. Where a word has several
load conditions or a synchronous clear, the enable is their OR, and the data
is selected among the loads.

Some wider words have a load condition that settles too late in the cycle for
a gate: the scan front and its bound, the current and newest stamps, slot A
and the bin queue entries of each engine. From release 5.0 these keep their
load multiplexer behind a gate whose enable is an early condition that holds
in every cycle that can load them, taken from registers: an event in the input
register, a waiting flush or a queued entry for the front, a waiting front
for the current stamp, a waiting stop for the newest stamp, a scan, read or
waiting front for slot A, and a bin due with the write pointer at or one below
the entry for a queue entry. The ring word behind a read slot, the previous
delay with slot C and each bank's SRAM word with S3 take the gates of the
stages that read them. The range end of each engine is recomputed from the
configuration in every cycle, and its gate opens only while the sum differs
from the register. Fields of fewer than 8 bits, the read pointer words of each
engine and the status code keep their load multiplexer on the block gate.

The register gates of the release 5.0 RTL are listed by unit in the following
table, from its synthesis. Engine and bank rows give the sum over the four
pairs. The 14 gates above them (the block gates of section 2.3 and those of
the flush timer and the cycle counter) come on top.

=========================  =========  ========  =============  =============
Unit                       Registers  Gates     Flops behind   Flops on the
                                                gates          block gate
=========================  =========  ========  =============  =============
Engines (scan logic)       4,476      152       4,128          348
Even banks                 804        20        772            32
Odd banks                  804        20        772            32
Port FIFOs (both)          1,734      68        1,662          72
Receivers (both)           108        6         72             36
Merge                      138        3         127            11
Register file              841        27        726            115
Readout                    365        9         320            45
Core glue, synchronizers   65         0         0              65
SPI                        55         0         0              55
Total                      9,390      305       8,579          811
=========================  =========  ========  =============  =============

Release 4.0 had 185 register gates with 6,203 flops behind them, and 612
flops of each engine took every edge of its block gate. In the own power
check of the 4.0 layout the engines' gated trees drew 9.1 mW and the
register clock pins 9.0 mW of the 25.3 mW of standard-cell power at full
load (run record of release 5.0, section 2).

=====================  =========  ========  =============  ==================
Unit                   Registers  Gates     Flops behind   Flops with a load
                                            gates          multiplexer
=====================  =========  ========  =============  ==================
Engines (scan logic)   4,476      64        2,392          1,308
Even banks             804        20        644            0
Odd banks              804        20        644            0
Port FIFOs (both)      1,734      36        1,278          384
Receivers (both)       108        6         72             4
Merge                  138        3         127            3
Register file          839        27        726            79
Readout                365        9         320            0
Core glue              51         2         44             0
SPI, synchronizers     69         0         0              4
Total                  9,388      187       6,247          1,782
=====================  =========  ========  =============  ==================

The gate latches its enable while the clock is low and passes the rising edge at
its own clock pin. That pin sees the edge one gate delay, about 0.32 ns at the
slow corner (section 7.2), before the flops behind the gate. An enable path
therefore has that much less of the period than a path to a flop, and enables
are taken from register outputs or a short decode of them.

A register gate also stops its clock at full load, in every cycle in which its
word does not load. Note that this lowers the full-load power, which is the
reference of the idle limit, more than the idle power, because in idle the block
gates above them are already closed. The idle ratio of section 2.3 is therefore
measured again on the release 2.0 layout.

3 Resets and crossings
======================

3.1 Resets
----------

The resets and their minimum lengths are defined in the interface
specification, section 6. ``rst_n`` asserts asynchronously in the core and both
port domains and is released in each through a two-stage reset synchronizer.
The SPI logic has no free-running clock. Its bit counter and load control are
held clear while ``spi_cs_n`` is high, and its frame register is cleared by
``rst_n`` only while ``spi_cs_n`` is high. A release then always falls while
``spi_sclk`` is stopped.

The soft resets are register bits in the core. A port reset is stretched to 32
core cycles (24 port cycles, 240 ns at 133.3 MHz and 213 ns at 150 MHz) and
then held until the port's reset synchronizer has released, which covers the
two stages of that synchronizer and the two of each FIFO pointer. In test mode
each asynchronous reset is taken from the ``rst_n`` pad directly, past the
synchronizers, and the test patterns control the resets.

3.2 Crossings
-------------

The clock-domain crossings are listed in the following table. Each crossing
path is constrained as a data-path-only maximum delay written from the core
period (section 3.4). That bounds the skew between Gray-code bits and keeps
the qualified buses well inside their stable window.

==============================  ==============  ============================================
Signal                          From, to        Method
==============================  ==============  ============================================
FIFO write pointer              port, core      Gray code, two-stage synchronizer
FIFO read pointer               core, port      Gray code, two-stage synchronizer
FIFO entries                    port, core      read only behind the synchronized pointer
Framing and drop pulses         port, core      toggle and two-stage synchronizer
Port soft reset                 core, port      reset synchronizer, release sent back
Port in reset                   port, core      two-stage synchronizer
``spi_cs_n``                    pad, core       two-stage synchronizer and edge detect
Frame register (48 bits)        SPI, core       qualified by the ``spi_cs_n`` rise
Response valid                  core, SPI       level, two-stage synchronizer
Response (40 bits)              core, SPI       qualified by response valid
==============================  ==============  ============================================

3.3 Timing exceptions
---------------------

Besides the crossings, three exceptions are written, each with its reason. The
assertion of ``rst_n`` at the reset pins is a false path, because it is
asynchronous by design, and the release is timed from the synchronizers. The
outputs ``status[1:0]`` are level outputs that the host polls with no clock.
They are bounded by a 15 ns maximum delay from their registers instead of an
output delay, and have no hold check. In releases 2.1 and 3.0, ``status[0]``
was decoded from RUN, the datapath reset and clear flags and the busy flags of
the merge, the engines and the banks, which lie across the core, and the same
bound applied to that decode. From release 3.1 both pins are launched by
registers of their own (section 13.1). ``test_mode`` and ``scan_en`` are fixed
by case analysis in each mode, and ``rst_n`` is held inactive in shift.

Release 3.1 adds a crossing in functional mode. Where a scan chain passes from
one clock domain to the next, the element before a scan-data pin (a lockup
latch, the falling-edge ``spi_miso`` flop or the chain's scan-in pad) is
clocked by another clock than the flop behind the pin. ``scan_en`` is 0 in
functional mode, so the pin is never selected, and the two clocks are
asynchronous. The path from that element to that pin alone is therefore
bounded like every other crossing, at one core period on the data path (one
core period and the 4.5 ns input delay from a pad, section 3.4), with no hold
check, and it is no longer timed as if the clocks were related. A false path
would leave the crossing with no bound at all, which the sign-off rules do not
allow. The constraints find each such pair by query, taking a pad by the clock
of the registers that capture it in functional use. Shift and capture time
these paths as before. No other exception is allowed.

3.4 Crossing bounds
-------------------

Every crossing bound is a maximum delay on the data path alone, with no
hold check. Each is written in the constraints from the core period, the
shortest period of functional mode, and its reason names the quantity that
it protects. Both grades therefore read the same files, and each bound
follows its grade's core clock. The bounds are given in the following table,
in ns for each grade.

=================================  ================================  ====================================  =========  =======
Crossing                           Bound                             Quantity protected                    133.3 MHz  150 MHz
=================================  ================================  ====================================  =========  =======
FIFO words, port to core           one core period                   period of the core clock that reads   7.5        6.667
                                                                     them
Frame register, SPI to core        one core period                   period of the core clock that takes   7.5        6.667
                                                                     it
Response word, core to SPI         one core period                   period of the core clock that writes  7.5        6.667
                                                                     it
Port soft resets, core to port     one core period                   period of the core clock that writes  7.5        6.667
                                                                     them
``rst_n``, pad to every domain     one core period                   shortest period of the domains that   7.5        6.667
                                                                     it reaches
Synchronizer first stages          two thirds of a core period       Gray pointer bits, which must not     5.0        4.444
                                                                     skew by a core cycle
``spi_cs_n`` to core synchronizer  40 ns and two thirds of a core    its 40 ns input delay and the         45.0       44.444
                                   period                            synchronizer bound
Scan data from another domain      one core period                   shortest period of functional mode    7.5        6.667
Scan data from a scan-in pad       one core period and 4.5 ns        the same, and the pad's 4.5 ns port   12.0       11.167
                                                                     input delay
=================================  ================================  ====================================  =========  =======

The scan-data bounds of section 3.3 stand in the functional constraints
from synthesis on and take effect once the scan flops are in (section 8.1).
In release 3.1 every bound was a fixed figure of the 133.3 MHz grade. At
150 MHz those figures would bound each crossing by a period 12.5% longer
than that of the clock that it serves (design review, I2).

4 Memories
==========

4.1 Macros
----------

The twelve SRAMs of four pairs (four rings and eight banks) are listed in the
following table, with p from 0 to 3. Sizes are from each macro's LEF in the IHP
SG13G2 PDK.

=======================================  =====================================  ================  ==========
Instance                                 Macro                                  Size (um)         Area (um2)
=======================================  =====================================  ================  ==========
``u_engine[p].u_ring``                   ``RM_IHPSG13_1P_64x64_c2_bm_bist``     784.48 x 64.36    50,489
``u_engine[p].u_bank_even``, ``_odd``    ``RM_IHPSG13_2P_256x32_c2_bm_bist``    702.83 x 136.97   96,267
=======================================  =====================================  ================  ==========

The macro area is 4 x 50,489.1 + 8 x 96,266.6 = 972,090 um2. Both macros use
only Metal1 to Metal4. All signal pins are on the bottom edge in Metal2, spread
over the full width. Supply pins are vertical Metal4 stripes across the full
width, about 17.7 um apart. On the ring, VDD lies in the band from y = 0 to 38.8
um and VDDARRAY from 45.5 to 64.4 um. On a bank, VDD lies from 0 to 47.0 um and
VDDARRAY from 53.4 to 137.0 um. VSS stripes run the full height, and the bands
swap in an MX copy. The BIST pins are tied off, and ``A_DLY`` and ``B_DLY`` are
tied to 1 as the macro datasheets recommend.

4.2 Timing
----------

The timing figures in the following table are read from the Liberty libraries
``RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C`` and
``RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C`` of the IHP SG13G2 PDK. They
are taken at 0.107 ns clock and input transition and 5.1 fF output load, as the
worse of rise and fall. The last column is the largest constraint in either
macro's table, at 0.595 ns clock transition.

===========================  ============  ============  ==============
Figure (ns)                  64x64 ring    256x32 bank   Table maximum
===========================  ============  ============  ==============
Clock to ``DOUT``            5.21          5.31          n/a
``ADDR`` setup               -0.60         -0.60         -0.07
``ADDR`` hold                0.85          0.85          1.38
``DIN``, ``BM`` setup        -0.77         -0.80         -0.31
``DIN``, ``BM`` hold         0.99          0.98          1.22
Control setup                0.45          0.45          0.97
Control hold                 0.41          0.41          0.94
Minimum clock pulse width    0.40          0.40          0.40
===========================  ============  ============  ==============

Control means ``MEN``, ``WEN`` and ``REN``. The clock-to-output figures agree
with the Timing Characteristics section of each macro's datasheet (5.22 ns and
5.32 ns at the worst-case corner). Two rules follow from the table.

- The access leaves about 2 ns of the 7.5 ns period of the 133.3 MHz grade
  and about 1.1 ns of the 6.667 ns period of the 150 MHz grade, and each
  SRAM output is registered by flops placed at its pins, with no logic in
  between. With 5% derate the access is 5.57 ns. After 0.2 ns of flop
  setup, the 225 ps uncertainty and about 0.2 ns of OCV on the clock
  branches, about 1.3 ns is left for the wire at 133.3 MHz and 0.47 ns at
  150 MHz, to which the early SRAM clock of section 7.3 adds its offset.
- The hold times exceed the clock-to-output of any launch flop. With the SRAM
  clock pins at the latency of the registers that launch into them, each
  driven input pin needs delay cells, and release 2.1 had 1,038 of them at
  SRAM inputs. The SRAM clock pins are therefore scheduled early (section
  7.3). Address and data setup times are negative, and the offset costs
  little setup margin.

The fast-corner SRAM libraries are characterized at 1.32 V and -55 C and stand
in for the fast corner at -40 C. There the access is 1.90 to 1.93 ns and the
address and data hold times are 0.28 to 0.37 ns.

5 Floorplan
===========

The outline of release 2.0 is fixed at its RTL freeze (section 1.7) and is set
in the floorplan script. It is derived as in release 1.0, from the first routed
layout of the frozen RTL, which was laid out on a trial core of the same side.

5.1 Core
--------

The core is square and sized for 53% utilization, standard cells and macros
over the core area. Filler cells are not counted. The areas of the derivation
are given in the following table.

====================================================  ============
Item                                                  Area (um2)
====================================================  ============
Standard cells of the routed layout                   951,834
Macros                                                972,090
Cells and macros                                      1,923,924
Core area for 53%                                     3,630,045
====================================================  ============

The side and the core corner are whole
multiples of 30.24 um, the smallest length that holds whole sites (0.48 um) and
whole rows (3.78 um), and the side is the multiple nearest to the square root
of the core area for 53%. The side for 53% is 1,905.27 um, which is 63.005 steps
of 30.24 um, so the core is 63 x 30.24 = 1,905.12 um square (3,629,482 um2),
and the routed layout fills 53.01% of it. The side never goes below two ring widths and the 60 um minimum gap, 1,628.96 um.

5.2 Die and pad ring
--------------------

Each side holds 16 pads (80 um wide, 180 um deep) between 180 um corner cells.
The 70 um bond pads lie outside the pad cells, and the seal ring with its
spacing takes another 70 um at the die edge. The core ring and the pad wiring
need at least 60 um between the pad cells and the core. The core corner is
therefore at least 140 + 180 + 60 = 380 um from the die edge, rounded up to
13 x 30.24 = 393.12 um. The die side is 2 x 393.12 um plus the core side,
rounded up to a whole micron, which leaves about 73 um between the pad cells
and the core. The die is 2 x 393.12 + 1,905.12 = 2,691.36 um, rounded up to
2,692 um square (7,246,864 um2), and each side offers 2,332 um between the
corner cells for its 1,280 um of pads. The chip is core-limited,
and a pad-limited ring would need only a 1,920 um die.

The pads of each side are given in the following table, west and east from
south to north, north and south from west to east.

=======  ==========================================================================
Side     Pads in order
=======  ==========================================================================
West     ``porta_data[0]`` to ``[5]``, ``porta_frame``, VSS, ``porta_clk``, VDD,
         ``porta_data[6]`` to ``[11]``
East     ``portb_data[0]`` to ``[5]``, ``portb_frame``, VSS, ``portb_clk``, VDD,
         ``portb_data[6]`` to ``[11]``
North    IOVDD, IOVSS, VDD, VSS, ``rst_n``, ``spi_cs_n``, ``spi_sclk``, IOVSS,
         ``clk_core``, IOVDD, ``spi_mosi``, ``spi_miso``, VDD, VSS, IOVSS, IOVDD
South    IOVDD, IOVSS, ``scan_out[0]``, VDD, VSS, ``scan_out[1]``, ``status[0]``,
         ``scan_en``, ``test_mode``, ``status[1]``, ``scan_out[2]``, VSS, VDD,
         ``scan_out[3]``, IOVSS, IOVDD
=======  ==========================================================================

The twelve VDD and VSS pads are the only supply entry of the core grid, and a
supply pair flanks each clock pad. The scan outputs stand on the south side in
chain order from west to east. Routes from pads that do not face their target
run in the margin between the pad cells and the core, inside the core ring, and
enter the core at a gap or at the central band.

5.3 Stacks
----------

The SRAMs stand in four stacks, one per pair, flush with the core edges in the
four corners: pair 0 north-west, pair 1 north-east, pair 2 south-west and
pair 3 south-east. The rows of a north stack, from the core edge inward, are
given in the following table. Macro positions are snapped to the row grid. The
south stacks are the mirror image, with R0 and MX swapped.

=============  ===========  ============  ===============================================
Row            Height (um)  Orientation   Contents
=============  ===========  ============  ===============================================
even bank      136.97       R0            pins facing south, into the channel
bank channel   89.83        rows          both bank pipelines and their hold cells
odd bank       136.97       MX            pins facing north, into the channel
spacing        11.24        blocked       at least 7.56 um before snapping
ring           64.36        R0            pins facing the core centre
=============  ===========  ============  ===============================================

A north stack reaches 442.26 um from the core edge and a south stack
438.58 um. These heights do not depend on the core side, because the side is a
whole number of rows. A stack is 784.48 um wide, the width of the ring, and its
banks are flush with the same core edge as the ring. The channel opens toward
the middle of the core, into the gap between the two stacks of its side.

The channel width is set by the cells that must sit at the bank pins, both bank
pipelines and the hold cells of both banks, estimated at 44,000 um2. At 65%
density they need 68,000 um2, or 86.3 um over the 784.48 um stack width, and the
channel is 23 rows (86.94 um) before snapping. Between the banks it is only
702.83 um long, and the cells that do not fit there spill out beside its
mouth. Each engine's scan logic lies just inside its ring's pin edge, in the
central band.

5.4 Gaps and central band
-------------------------

The gap between the two north stacks, and the one between the two south
stacks, is the core side less 2 x 784.48 = 1,568.96 um at the rings and less
2 x 702.83 = 1,405.66 um at the banks, so 336.16 um and 499.46 um on the
core of release 2.0. The macros block Metal1 to Metal4 and Metal5 runs east-west,
so no signal can cross a stack from north to south. Each gap carries the bins,
bank control and readout data of the two pairs beside it (pairs 0 and 1 in the
north, 2 and 3 in the south), about 150 signals (estimate), on the vertical
Metal2 and Metal4 tracks (0.48 um pitch, about four tracks per um over both
layers). At 60% track use that needs 60 um, the minimum gap. The rest of the
north gap holds the SPI logic under the SPI pads and the core clock route from
the north pad. The test signals from the middle of the south side enter the
core through the south gap.

The central band between the north and south stacks is the core side less
442.26 + 438.58 = 880.84 um high, 1,024.28 um on the core of release 2.0, on
the west and east sides alike. The receivers and port FIFO write sides lie in strips 250 um deep along the west
and east core edges in this band, next to their pads. The merge lies in the
middle, each engine's scan logic next to its ring, and the register file and
readout pipeline between them. The room that the cells leave takes the event bus fan-out to four engines and the readout
paths from eight banks. No signal route crosses a stack. Partial placement
blockages (50% density, 30 um deep) keep the placer from crowding the mouths of
the four channels and of both gaps.

Regions steer global placement of each unit's registers and the logic that
feeds them alone: the receivers in their strips, the SPI logic at the top of
the north gap, each engine's banks in their channel and its scan logic in a
band 250 um deep along its ring's pin edge, which spans the ring's 784 um of
data, mask and output pins. From release 5.0 the merge has a region of 250 x
150 um at the core centre, from where its bus runs to the input registers of
all four engines, the readout's gather and read register one 60 um deep
below the SPI box, and each pair's part of the readout joins its banks'
region. ``make unit_report`` gives each unit's extent and wire at a stage.

6 Power grid
============

6.1 Structure
-------------

A core ring on TopMetal1 and TopMetal2 surrounds the core, 6 um outside it,
with VDD and VSS each 10 um wide and 5 um apart. It connects to the twelve core
supply pads alone, each by a 30 um link, and not to the supply bus that runs
through every pad cell. TopMetal1 straps run north-south at a 37.8 um pitch
and TopMetal2 straps east-west at a 75.6 um pitch over the whole core, all
4 um wide, and the standard-cell rails on Metal1 connect to the TopMetal1
straps through via stacks. TopMetal1 has the finer pitch to keep the Metal1
rails short where they end beside an SRAM. Over each SRAM, Metal5 straps 2 um
wide at a 10 um pitch run east-west across the whole macro. They cross the
Metal4 supply pins of both bands in either orientation and connect up to
TopMetal1.

6.2 IR drop
-----------

The static drop must stay within 2% per rail at 1.25 times the peak power. A
static drop is linear in the current, and the limit at the peak power itself is
2% / 1.25 = 1.6% per rail, 19.2 mV at the nominal 1.2 V (17.3 mV at the slow
corner's 1.08 V). The VDD drop and the VSS rise are checked separately. Peak is
the bright-source burst of the workload run, with both ports at full rate and
each bank taking an increment in each cycle.

The peak current is known only from that activity. The SRAM share, from the
Liberty access energies at the slow corner, is about 75 mW at 133.3 MHz. Eight
banks with a read of 22 pJ and a write of 28 pJ in each cycle take 53 mW, and
four rings with at most one access of 33 to 42 pJ in each cycle take 22 mW.
The grid is sized for 200 mA per rail at 1.25 times the peak, a peak of 160 mA
(estimate), which leaves about 117 mW for the standard cells.

A first-order estimate of the top straps takes half of the 160 mA on each layer,
spread evenly and fed from the ring at both ends of each strap. The drop at the
middle is then Rs x I x pitch / (8 x width), 0.021 x 0.08 x 37.8 / 32 = 2.0 mV
on TopMetal1 and 2.7 mV on TopMetal2. That leaves about 16 mV for the ring, the
pad links, the via stacks and the rails, which the grid report checks.

The workload's peak is measured at the clocks of the 133.3 MHz grade
(section 10). The peak of the 150 MHz grade is at most 150 / 133.3 = 1.125
times that, so its limit at the bench's peak is 2% / (1.25 x 1.125) = 1.42%
per rail.

6.3 Current density
-------------------

The DC current in each supply wire, via and pad connection must stay under 70%
of the LEF's ``DCCURRENTDENSITY`` at 1.25 times the peak power, which is 56%
at the peak power itself. In the 150 MHz grade the check takes 1.25 times the
grade's peak, which is at most 1.125 times the bench's, and the limit at the
bench's peak is then 49.8%. The limits of the IHP SG13G2 technology LEF are
given in the following table, in mA per um of width for wires and mA per cut
for vias.

=================  ===========  =================  =============
Layer              LEF limit    70% at 1.25 peak   56% at peak
=================  ===========  =================  =============
Metal1             1.0          0.70               0.56
Metal2 to Metal5   2.0          1.40               1.12
Via1 to Via4       0.4          0.28               0.224
TopVia1            1.4          0.98               0.784
TopMetal1          15           10.5               8.4
TopVia2            10           7.0                5.6
TopMetal2          16           11.2               8.96
=================  ===========  =================  =============

A 10 um ring wire carries 105 mA on TopMetal1 at 70%, about half the budget,
and a 30 um pad link 315 mA. The tightest place is the SRAM supply vias. A bank
draws about 7.7 mA per net at 1.25 times the peak, which needs 28 Via4 cuts,
while its Metal5 straps cross its Metal4 supply pins about 500 times.

7 Clock tree
============

7.1 Structure
-------------

The ``clk_core`` pad on the north side feeds a route through the north gap to a
root buffer at the core centre, about 1,000 um from the pad. One further buffer
level follows, within the fanout limit of 8. The eight core root gates (four
engines, merge, register file and the read sides of both port FIFOs) sit next
to it, each driving a buffer and a balanced subtree of its registers. The
SRAM clock pins are left out of these subtrees and scheduled early (section
7.3). The ungated branches
(FIFO pointers and synchronizers, ``spi_cs_n`` synchronizer and activity
detectors, and from release 3.1 the status registers) hang from the same
level. Each spare flop has a leaf buffer of its own, placed beside the flop
before the tree is built, with its input tied low, so the tree builder does
not see it (section 12.1).

The register clock gates of section 2.4 hang below the block gates, in the
core and in the port domains. The tree builder takes the clock pin of each
register gate as a sink of its block gate's subtree, and builds a small tree of
its own from the gate's output to the flops of its word, within the same
fanout limit. A path from the pad therefore passes at most two clock gates. The
insertion delay is reported per block gate from the first placement on, and
the pins below a register gate count in the group of the block gate above it.
Each engine's block gate carries 28 register gates (16 in its scan logic, 5 in
each bank and 2 in its pair's readout stage), the register file's 28 (with the
readout's output register), the merge's 3 and each FIFO's read side 2, and the
storage and deframer gates of each port domain carry 16 and 3. Two register gates (the timestamp counter and the flush counter of the
core) hang from the core root without a block gate, as their registers did
before.

Each port clock has a small local tree beside its pads, behind its test clock
select. The 13 capture flops of a port sit next to the pads and must see the
clock within 0.9 ns of the clock pad's output at the slow corner. That is the
hold limit against the 1.0 ns minimum input delay, since the data and clock
pads are the same cell and their rising delays cancel. Setup then keeps more
than 4 ns of slack at the 10 ns port period and more than 2.9 ns at 8.889 ns,
because the input window is the same in both grades. The SPI clock has a small
tree beside the SPI logic in the north gap.

7.2 Insertion budget
--------------------

The insertion delay from the ``clk_core`` pin to each register and SRAM clock
pin must stay within 3.5 ns at the slow corner. The budget for a flop behind a
register gate in the farthest bank channel is given in the following table. The
cell figures come from the Liberty libraries ``sg13g2_io_slow_1p08V_3p0V_125C``
and ``sg13g2_stdcell_slow_1p08V_125C``, and the wire shares are estimates.

===============================================  ============
Segment                                          Delay (ns)
===============================================  ============
input pad (falling edge, 0.6 ns board edge)      0.90
route from the pad to the core centre            0.45
root buffer and second level                     0.45
root gate (``sg13g2_slgcp_1``) and its buffer    0.50
subtree to the farthest bank channel             0.90
register gate (``sg13g2_slgcp_1``), eight flops  0.32
Total                                            3.52
Total with 5% derate                             3.70
Margin to 3.5 ns                                 -0.20
===============================================  ============

The pad delays the rising edge by only 0.13 to 0.16 ns (24 to 48 fF). The
budget takes the falling edge, and the limit then holds for both. Note that the
difference stretches the high phase of the core clock by about 0.7 ns, which
the clock gate latches and the 0.4 ns SRAM pulse width easily allow.

The register gate row is the Liberty rising delay at 0.17 ns input transition
into about 32 fF, eight scan flops and a short wire. With it the estimate
exceeds the limit by 0.20 ns. The same estimate without a register gate gave
3.36 ns in release 1.0, while its closure layout measured 2.19 ns (section 9.1),
so the estimate is about 1.2 ns pessimistic. The limit is held on the measured
insertion of the built tree, which is reported per block gate (section 7.1),
2.49 ns at the slow corner in release 3.0.

7.3 SRAM clock schedule
-----------------------

The twelve SRAM clock pins (``A_CLK`` and, on a bank, ``B_CLK``) are taken off
their engine's gated clock net before the tree is built. Once the tree stands,
each SRAM gets a leaf buffer (``sg13g2_buf_8``) two rows off its pin edge. The
leaf takes the clock from the nearer of the nets one and two levels below its
engine's block gate, measured as the distance from the leaf to the net's
nearest pin, on a net with a free load. The buffer one level below stands
beside the gate at the core centre. The SRAM clock then passes the root, the
block gate, one or two tree buffers and the leaf buffer, while the registers
of the same engine pass about three or four more tree levels and, for most of
them, a register gate. The offset of an SRAM is the mean clock latency of its
engine's registers less its own clock latency.

The offset must cover the SRAM input hold time and the hold uncertainty less
the clock-to-output of the fastest launch flop, at each corner. The figures of
this arithmetic are given in the following table. The SRAM times are read from
the Liberty libraries of both macros at each corner (the fast corner from the
-55 C libraries, section 4.2), at 0.05 ns clock and 0.08 ns input transition,
as the worse of rise and fall and of both macros. The clock-to-output is the
fastest of the launch flops of the worst hold paths into the SRAMs (scan
flops, ``sg13g2_sdfrbpq``).

=============================================  ======  =======  ======
Figure (ns)                                    Slow    Typical  Fast
=============================================  ======  =======  ======
``DIN``, ``BM`` hold                           1.00    0.58     0.36
``ADDR`` hold                                  0.82    0.49     0.31
Control hold                                   0.35    0.22     0.15
``DIN``, ``BM`` setup                          -0.77   -0.31    -0.21
``ADDR`` setup                                 -0.56   -0.30    -0.15
Control setup                                  0.48    0.32     0.23
Hold uncertainty                               0.05    0.05     0.05
Launch flop clock to output, fastest           0.29    0.18     0.12
Offset needed (data hold + 0.05 - clock to Q)  0.76    0.45     0.29
Offset planned, at least                       0.80    0.45     0.30
=============================================  ======  =======  ======

The offset is spent on the paths into the SRAMs. Their address and data setup
times are negative, so the control inputs bind, whose setup slack at the slow
corner had about 2 ns to spare at zero offset in release 2.1. The read paths
from the SRAMs gain the offset, because the 5.2 to 5.6 ns access starts that
much earlier. Their setup slack at the slow corner was 0.96 to 1.27 ns in
release 2.1, and the worst of them had +0.942 ns at 150 MHz at the clock tree
stage of release 4.0 (section 9.2). Where a launch flop sees its clock
earlier than its engine's mean, or its data path is shorter, a delay cell
still goes on that input pin.

Up to release 3.0 every SRAM leaf took the net one level below its gate. A
net one level deeper shares more of its wire with the registers, so the SRAM
branch needs less wire of its own, but it takes one buffer stage of the
offset. The clock tree stage therefore reads the offset of every SRAM on the
deeper net, from placement estimates, against the plan of the slow and fast
corners (0.80 and 0.30 ns), and an SRAM below the plan at either corner goes
back to the net one level below its gate. The fast figure of that session
carries the early derate on both sides and reads about a tenth below that of
a session of its own, so the check errs on the safe side. On the release
layout 9 of the 12 SRAMs keep the deeper net. The ring of engine 1 takes the
net one level below its gate, which passes nearer, and the two banks of
engine 1 went back to it, because their offset on the deeper net was
0.695 ns at the slow corner.

The rule was first measured at the clock tree stage on the placement of
release 3.0, with wires estimated from placement. The figures are given in
the following table, the offsets with the rule in place.

=============================================  =====================
Figure                                         Release 3.0 placement
=============================================  =====================
SRAM branch wire, every leaf one level below   0.622 pF
SRAM branch wire, rule of release 4.0          0.493 pF
SRAM clock offsets, slow corner                0.832 to 1.029 ns
SRAM clock offsets, typical corner             0.525 to 0.661 ns
SRAM clock offsets, fast corner                0.343 to 0.449 ns
=============================================  =====================

``make clock_report`` gives, for each SRAM at each corner in a session of its
own, its clock latency, its gate group's mean, the offset, the worst hold path
into it with its launch latency, clock-to-output and library hold time, the
setup slack at its address, data and control pins and the setup slack of its
read paths. It fails when an offset falls below the plan. The figures of the
release layout are in the run record of release 4.0.

7.4 Hold repair
---------------

Hold is repaired at the pin of each endpoint that misses, with one
``sg13g2_dlygate4sd1_1`` a round, so that no other load of the net and no setup
path that shares its stem is slowed. An endpoint takes a cell only while its
setup slack stays above 1.60 ns, well above the 100 worst setup paths (about
1.05 ns at the slow corner). The clock tree stage aims 0.05 ns past every hold
end and the route stage repeats the repair on the global routes. Paths from
the input pads, whose long wires the estimates predict worst, are repaired to
0.15 ns. What is left, an endpoint whose setup slack cannot take a cell, goes
to the tool's repair, which keeps 0.90 ns of setup slack and pads no end that
meets the margin. A hold ECO on the extracted routed database (``7_hold_eco``)
then puts a cell on every endpoint still under 0.04 ns, places it with every
other cell locked, and routes the changed nets again.

From release 4.0 the endpoint repair of both stages and the hold ECO take a
scan-data pin (``SCD``) only from the scenes of shift mode, the one mode that
selects it. Functional and capture modes hold ``scan_en`` at 0, but the cell
views check hold at ``SCD`` in every mode, and a cell placed there for those
modes would serve no path that carries data. The hold report counts the
cells on scan-data pins as a class of their own. The hold cells that the
flow added to the release layout are given in the following table, by stage
and, for the clock tree stage, by endpoint class.

=====================================  ==========
Stage and endpoint class               Hold cells
=====================================  ==========
Clock tree stage, SRAM inputs          5
Clock tree stage, port capture flops   64
Clock tree stage, scan-data pins       35
Clock tree stage, other                1
Route stage                            0
Routed hold ECO                        0
=====================================  ==========

The limits are 100 cells at SRAM inputs and 350 in all. ``make
clock_report`` counts the same 105 cells on the final layout (5 at SRAM
inputs), and none on the 100 worst setup paths.

8 Test
======

8.1 Chains
----------

Plain flops are replaced by scan flops after the floorplan and stitched by
location after global placement. There are four chains, balanced to within one
flop. Each chain starts in the port domain of its scan input, so that in
functional use a scan input pad feeds only flops of its own port clock. The
rising-edge flops of a port domain are divided by height between the two chains
that enter on that port. The other flops fill the chains to equal length in
vertical strips from west to east. Within a chain they follow in groups by
clock domain, other domains nearest to the scan input first and the core domain
last, each group in a serpentine through horizontal bands.

A falling-edge flop leads its chain and takes no shift cycle of its own. A
lockup latch (``sg13g2_dllrq_1``, open while the clock is low) is placed
wherever a chain changes domain between rising-edge flops, because the domains
reach the scan clock through trees of different length. No chain ends on the
first stage of a synchronizer. The resets come from ``rst_n`` in test mode.
Each chain end reaches its scan output pad through an AND gate with
``test_mode``, so the scan outputs are 0 in functional use.

Every clock gate, block and register gates alike, takes ``scan_en`` as its test
enable and is held open by it in shift, so every flop shifts on each scan clock
edge. ``scan_en`` has its own buffer tree from the south pad to the test enable
pins of all gates (14 on the clock root and 305 register gates in release 5.0). In
capture, with ``scan_en`` low, each gate follows its functional enable, and a
word whose load condition is false keeps its value.

The chains of release 5.0, 9,390 scan flops in all and the same counts as in
release 4.0, are given in the following table, from the chain list that the
flow writes after placement.
The flop count of chain 1 includes its falling-edge flop.

=======  =================  ===============  ===========  =======  ==============================================
Chain    Scan input         Scan output      Flops        Lockups  Clock domains in chain order
=======  =================  ===============  ===========  =======  ==============================================
0        ``porta_data[0]``  ``scan_out[0]``  2,348        1        ``porta_clk``, ``clk_core``
1        ``porta_data[1]``  ``scan_out[1]``  2,348        2        ``spi_miso`` flop (falling edge),
                                                                   ``porta_clk``, ``spi_sclk``, ``clk_core``
2        ``portb_data[0]``  ``scan_out[2]``  2,347        2        ``portb_clk``, ``spi_sclk``, ``clk_core``
3        ``portb_data[1]``  ``scan_out[3]``  2,347        1        ``portb_clk``, ``clk_core``
=======  =================  ===============  ===========  =======  ==============================================

In release 3.1 the two status registers were spare flops off the chains
(section 13.3), and the chains shifted 9,388 of the 9,390 registers. From
release 4.0 both are ordinary registers of ``xch_regs`` and scan flops like
every other, ``status[0]`` on chain 1 and ``status[1]`` on chain 2, so the
chains shift every register. The chains of release 2.0 had 2,347 flops each,
with the falling-edge flop on chain 2.

``spi_miso`` is held low in test mode. Its flop changes on the falling edge of
the SPI clock, which in test mode is the scan clock, 20 ns into the 40 ns shift
period, and it cannot meet the tester's 12 ns output strobe. The flop is
observed through the chain that it leads instead, chain 1 in release 4.0.

8.2 Shift timing
----------------

The shift clock is 25 MHz through the core clock pad. Scan outputs must be
valid 12 ns after the clock at the pads. The path is the 3.5 ns insertion, about
0.4 ns of clock to output, about 0.6 ns of route to the south pads and 3.4 ns in
the ``sg13g2_IOPadOut16mA`` pad at the 5 pF board load, 7.9 ns in all (8.3 ns
with derate, estimate). Scan inputs are held only 2 ns after the clock at the
pads, while the flops see the clock up to 3.68 ns later with derate. Each
scan-in branch carries about 1.5 ns of hold delay at the slow corner. The delay
is inserted after the clock tree is built, once the insertion delay to the
first flop is known. It is placed after the split from the functional capture
path, and the port timing does not change.

9 Budgets
=========

9.1 Targets
-----------

The main budgets are collected in the following table, at the corners and
derate of section 2.1. The last column gives the plan's estimate, or the
figure measured on the closure layout of release 1.0, with three pairs and
without register clock gates (the whole sign-off run of commit a2331c0, run
record Whole sign-off run of the closure layout, and the own checks of that
layout). The figures of releases 2.0, 2.1, 3.0, 3.1, 4.0 and 5.0 are given
in their run records.

=====================  ================================================  ==============================
Item                   Budget                                            Estimate or measured
=====================  ================================================  ==============================
Core period            7.5 ns (133.3 MHz) or 6.667 ns (150 MHz), 225 ps  +0.70 ns slack at 7.5 ns
                       setup uncertainty                                 (measured)
SRAM read to register  5.57 ns access with derate                        1.3 ns (7.5 ns) or 0.47 ns
                                                                         (6.667 ns) left for wire,
                                                                         before the SRAM clock offset
Port inputs            1.0 to 4.5 ns after the forwarded clock at the    capture clock within 0.9 ns
                       pin, 300 ps uncertainty                           of the clock pad
Control pins           40 ns input and output delay on ``spi_sclk``      ``spi_miso`` about 4 ns slack
Scan shift             40 ns, outputs valid 12 ns after the clock,       +4.89 ns slack (measured)
                       inputs held 2 ns
Insertion delay        3.5 ns from the ``clk_core`` pin                  2.19 ns (measured)
Utilization            53%, square core                                  53.2% (measured)
Static IR drop         1.6% (133.3 MHz) or 1.42% (150 MHz) per rail at   0.33% (measured)
                       the bench's peak power
Current density        70% of the LEF limit at 1.25 times the grade's    44.9%, Metal1 rail (measured)
                       peak power
Idle power             15% of full-load standard-cell power              5.6% (measured)
Power of release 5.0   full-load standard cells 85% of 4.0, with SRAMs   56.5%, 61.0%, 1.714 mW,
                       90%; idle and burst not above 4.0, at the         31.91 mW (measured, release
                       bench's clocks                                    5.0)
Throughput             500 merged events per 1000 core cycles, no        499.98, none lost (measured)
                       loss, up to four stops per window
=====================  ================================================  ==============================

The ``spi_miso`` margin follows from its launch on the falling edge of
``spi_sclk``, 50 ns before the host samples it. The 40 ns output delay leaves
10 ns, of which the SPI clock insertion takes about 1.7 ns, the flop 0.4 ns and
the output pad about 3.4 ns. Board loads are 5 pF on each output pad.

9.2 Timing at placement
-----------------------

Release 5.0 was placed from its RTL at the clocks of the 150 MHz
grade. With ideal clocks the functional setup slack at the slow corner was
+0.484 ns (4.0: +0.499 ns), and the own power check on the placed netlist
read 8.84 mW of standard cells at full load against 15.94 mW for the
placement of 4.0, so the RTL was frozen there. The paragraphs below give
the placement of 4.0.

Release 4.0 was first synthesized and placed at the clocks of the 150 MHz
grade, with scan flops, clock gates, OCV and the setup uncertainty in. With
ideal clocks and parasitics estimated from placement, the functional setup
slack at the slow corner was +0.499 ns, 7.5% of the 6.667 ns period, and the
RTL was frozen there (section 1.7).

``make path_classes`` sorts the 200 worst functional setup paths at the slow
corner, one per endpoint, by cause. Each path counts in the first of the
following classes that it meets:

- port (a pad or port at either end),
- sram (an SRAM pin at either end),
- skew (the capture clock more than 150 ps before the launch clock),
- distance (more than 600 um of wire, a third of the core side),
- depth (every other path).

The classes at three stages of the flow are given in the following table, as
the number of paths and the worst slack in ns.

==========  ===================  ======================  ======================
Class       First placement,     Clock tree stage,       Clock tree stage,
            ideal clocks         first 150 MHz run       release layout
==========  ===================  ======================  ======================
port        0                    0                       0
sram        200, +0.499          8, +0.991               4, +0.942
skew        0                    22, +0.824              15, +0.873
distance    0                    126, +0.807             129, +0.822
depth       0                    44, +0.774              52, +0.791
==========  ===================  ======================  ======================

At the first placement all 200 paths are SRAM reads, from the ``A_DOUT``
pins of a ring or bank to the first register, because ideal clocks leave out
the early SRAM clocks of section 7.3 that give these paths their offset. Once
the tree is built they gain the offset, and most of them leave the 200
worst. The first 150 MHz run was made before the SRAM taps and the spare
leaves of release 4.0 (sections 7.3 and 12.1). Every class meets 6.667 ns by
more than 0.77 ns at the clock tree stage, so no class called for a fix, and
no RTL, floorplan or schedule change was made for timing. The changes of
release 4.0 serve power (the SRAM taps), the spare plan (the own leaves) and
hold (the scan-data pins).

The placement of the frozen release 2.0 netlist on its fixed outline was
timed by the CI flow's reports (commit d7f8c6c) at the clocks of the 133.3
MHz grade, with ideal clocks, parasitics estimated from placement, and the
derates and uncertainties of the constraints. The results are given in the
following table.

=======  ======  ======  ================  ==========
Mode     Check   Corner  Worst slack (ns)  Total (ns)
=======  ======  ======  ================  ==========
func     setup   slow    +0.94             0
shift    setup   slow    +4.63             0
func     hold    slow    -0.66             -218.4
func     hold    fast    -0.27             -87.8
shift    hold    slow    -0.66             -218.4
shift    hold    fast    -0.27             -87.8
=======  ======  ======  ================  ==========

Every failing hold end is an SRAM input pin. Hold repair comes with the clock
tree, and these figures are from before it. Skew and insertion delay are not
timed at this stage.

9.3 Timing after routing
------------------------

The route stage of the release layout, at the clocks of the 150 MHz grade,
reports the timing given in the following table. These are the flow's own
estimates and not sign-off figures. The sign-off figures of both grades are
given in the run record of release 4.0 (setup +0.683 ns at 6.667 ns and
+1.516 ns at 7.5 ns, hold +0.052 ns).

=======  ======  ======  ================
Mode     Check   Corner  Worst slack (ns)
=======  ======  ======  ================
func     setup   slow    +0.746
func     hold    slow    +0.141
func     hold    fast    +0.072
shift    setup   slow    +4.383
shift    hold    slow    +0.163
shift    hold    fast    +0.072
=======  ======  ======  ================

10 Verification
===============

The self-checking testbench drives only the chip's ports and checks each
histogram against the reference model, on the RTL and on both netlists. Its
runs are ``test=workload``, ``test=regs``, ``test=access``, ``test=binning``,
``test=ring``, ``test=backpressure``, ``test=samebin``, ``test=resets``,
``test=random``, ``test=flush``, ``test=limits`` and ``test=lockstep``. The
workload run holds an idle window, a sustained window at full rate with four
stops per window, and the bright-source burst, and prints the figures
``events_per_kcycle`` and ``lost_events`` from the sustained window. The
testbench runs at the clocks of the 133.3 MHz grade for both grades. Its
figures are counted in cycles, and the cycle ratios of both grades are the
same. The findings of the design review, with the run that covers each, are
kept in the Sargasso-XCH design review.

11 ECO of release 2.1
=====================

This section describes release 2.1 as it is built at its commit (c25eae3),
where the patches in ``eco/``, the make targets and the ECO's sign-off
configuration stand. From release 3.0 the function of 2.1 is in the sources.
The patch finder (``flow/eco_patch.py``), the patched copy
(``flow/eco_source.py``) and the ECO stage (``flow/eco.tcl``) stay for the
next functional change, which brings its own patch, targets and sign-off
configuration. Release 3.1 is such a change, made on the spare cells of
section 12 (section 13).

Release 2.1 is built as a functional ECO on the final database of release 2.0,
the way a taped-out block takes a change. The RTL, constraints and flow
scripts of 2.0 stay frozen, and ``make`` still rebuilds its final DEF exactly
(its SHA-256 sum is kept in ``eco/release_2_0_def.sha256``, and the ECO stops
on any other start). The RTL, model and testbench changes of 2.1 are patches
in ``eco/`` that the build applies to a copy under ``build/eco/src``. The copy
is synthesized with the project's synthesis script, unchanged.

11.1 Patch
----------

No tool computes a functional patch, so the ECO script derives it from the
routed netlist of 2.0 and the synthesized netlist of 2.1. Register, pad and
SRAM pins are common to both netlists, while gate and net names are not. Both
netlists are simulated with 4,096 random values on every register output,
SRAM output and input pin (in blocks with ones at 1/2, 1/4, 3/4, 1/8, 7/8,
1/32 and 31/32, so that wide decodes toggle), and an endpoint whose value
differs has changed. Random values only propose a candidate. Each candidate
is proved by an SMT solver on the whole cones of both netlists, down to
registers and pins, before it is used.

For each changed endpoint a single gate on its old net is tried first (old
net AND NOT a start net, OR a start net, or XOR a start net). Where no start
net is proved to fit, the new cone is copied from the 2.1 netlist down to the
nets that are proved equal to a start net. Every start net that the patch
reads feeds it through a buffer of its own, placed beside the net's driver,
so that the paths of 2.0 keep their loads and wires. A buffer takes at most
eight patch inputs, the fanout limit of the cell library. The old cones that lost
their last load are swept as dead logic.

The table below gives the patch of release 2.1, from ``build/eco/patch_report.txt``
and the ECO stage's log.

=========================================  ==========================================
Item                                       Release 2.1
=========================================  ==========================================
Changed endpoints                          ``read_word[0]``, ``read_word[1]`` (D), ``u_pad_status_0`` (c2p)
Single-gate candidates                     27 tried, none proved
Patch gates (copied cones)                 109
Start nets read                            98
Buffers on start nets                      100
Cells added                                209
Cells swept (old cones)                    65
Nets rerouted                              308 (ECO script's count)
=========================================  ==========================================

11.2 Layout
-----------

Filler cells are taken out, the new cells start at the centre of the cells on
their nets (buffers at their driver), and legalization moves only the new
cells, with every other cell locked. Filler cells go back into the sites left
empty, with the same names where nothing changed. The wires of every net whose
pins changed are removed, and the router reroutes them incrementally. The GDS
steps of section 5 then run on the result in ``build/eco/flow``.

11.3 Sign-off bounds
--------------------

The ECO has its own sign-off configuration with the same limits and a
``[frozen]`` table whose start is the final DEF of 2.0. Ports, pins, pin order,
outline, clock tree and placement are kept, with the 65 swept cells excepted by
name. Its goals on the frozen figures follow from the patch: no more than 209
cells added (109 gates and 100 buffers), no more removed than the patch's
gates (109), and none resized or moved. The patch reroutes 310 nets (the 209
new nets, the 98 start nets and the 3 old endpoint nets), and the router may
re-wire a neighbour beside each of them to make room, so the bound on nets
rerouted is 620. The sign-off run counted 562.

12 Spare cells
==============

Spare cells let a functional change of release 3.0 or later be made in the
metal layers alone. They stand in clusters over the whole standard-cell area,
in each engine's quarter and its bank channels, in the north and south gaps
and in the central band with the merge, the port FIFOs and the register file,
so that every point of the standard-cell rows lies within 150 um of a cluster.
Every spare input but a flop's clock pin is tied low, every output is open,
and no spare is on a scan chain. Each spare flop has a clock leaf buffer of
its own, whose input is tied low until a change takes the flop (section
12.1).

12.1 Cluster
------------

Each cluster holds the cells that a functional change needs most often. Each
spare is named ``spare_<cluster>_<cell>`` and its tie cells
``spare_<cluster>_tie_<n>``. The contents of one cluster are given in the
following table.

==================  =====  ==================  ==========
Cell                Count  Inputs              Tie cell n
==================  =====  ==================  ==========
``sg13g2_nand2_1``  1      A, B                0
``sg13g2_nor2_1``   1      A, B                0
``sg13g2_inv_1``    1      A                   0
``sg13g2_buf_2``    1      A                   0
``sg13g2_mux2_1``   1      A0, A1, S           1
``sg13g2_xor2_1``   1      A, B                1
``sg13g2_a21oi_1``  1      A1, A2, B1          1
``sg13g2_dfrbp_1``  1      D, RESET_B          2
``sg13g2_tielo``    3      --                  --
==================  =====  ==================  ==========

A tie cell drives at most 8 inputs, the fanout limit of the cell library. The
flop has a tie cell of its own, so that taking it into a change leaves the
gates tied. With RESET_B held low, the flop stays cleared. The gates and the
tie cells are kept from timing and electrical repair. The flop is not,
because the clock tree builder stops at a kept flop. A cluster takes two
abutting rows about 23 um wide and 145 um2 of cells.

The flop's clock pin is tied low until the clock tree stage. That stage
gives each spare flop a leaf buffer of its own (``sg13g2_buf_2``, named
``<flop>_leaf``, driving the net ``<flop>_clock``), placed beside the flop,
and puts the leaf's input on the cluster's tie cell ``spare_<cluster>_tie_2``
(a new tie cell ``<flop>_leaf_tie`` where that one has no room). The tree
builder does not see these leaves, and the flops and leaves draw no clock
power. A change that takes a spare flop moves its leaf's input to a tap of
the clock tree that the change needs, which starts that flop's clock alone
(section 12.3).

Release 4.0 hung the 74 leaves below one clock gate of the spares beside the
root buffer, with a branch of 43 tree buffers, which stayed closed until a
change tied its enable high. Opening it for one flop would have started all
74 leaves and the branch, 1.36 mW at full load (design review, J1), and the
ECO scripts of 4.0 did not write that connection. Release 5.0 has no such
gate.

The free branch alone cannot serve the spare plan, because its leaves stand
near the control block. On release 3.0 it had 12 leaves with 37 free loads
between them for 74 spare flops, which stood a median 517 um and at most
1,548 um from the nearest of them. A flop hung on a leaf adds its clock pin
(2.6 fF) and its wire (0.183 fF/um on Metal3) to that leaf. Through the
weakest tree buffer (``sg13g2_buf_2``, about 2.3 kohm at the slow corner), a
wire of L um delays the other sinks by about 2.3 x (2.6 + 0.183 L) ps.
Keeping this within 20 ps, a tenth of the tree's 200 ps skew limit, gives an
L of at most 33 um, so every spare flop must stand within 30 um of a
free-branch leaf with room for one more load. On the 3.0 layout a flop hung
30 um from a ``sg13g2_buf_2`` leaf delayed the leaf's four registers by 17 ps
and raised the leaf's slew from 75 to 96 ps. A flop hung 183 um away gave
40 ps and 117 ps, against the 42 to 46 ps and 119 ps measured for the
``status[1]`` flop on the routed 3.1 layout (design review, I1).

The clock tree stage stops when a spare flop stands more than 30 um from its
own leaf or the leaf's input is not tied low, and ``make check_spares``
checks the same on the final layout. On the layout of release 5.0 every
spare flop stands within 15.8 um of its own leaf.

12.2 Lattice
------------

Clusters stand on a triangular lattice, which covers the plane to a radius of
the pitch divided by the square root of 3. The pitch is 245 um at most,
shortened to a whole fraction of the core side (1,905.12 / 8 = 238.14 um), so
that both core edges see the same lattice, and the rows covered to 143 um,
the reach of 150 um less a margin of 7 um for the sample step of the plan and
the shift of a cluster in legalization. Lattice points on an SRAM or its halo
are left out, and the gaps that they leave, mainly the bank channels, are
filled one cluster at a time at the row point furthest from any cluster.
Clusters that the others make redundant are then dropped. Each bank channel is
only 87 um high between its banks and needs three clusters of its own, so the
plan takes 74 clusters, 592 spare cells and 222 tie cells (about 10,100 um2).
That is 1.8% of the 33,197 cells of synthesis of release 3.0, and 1.7% of
the 34,184 of release 4.0. At 1% (about 41 clusters) the reach would be about
195 um. The spares are placed after the scan stitch and legalized with the
other cells, and the flops' own leaves follow at the clock tree stage.

12.3 Using a spare flop
-----------------------

A change moves no cell. It takes the pins that it uses off their tie net and
connects them to the nets of the change. The connections of a spare flop are
given in the following table.

=========  ======================================================================
Pin        Connection
=========  ======================================================================
CLK        stays on the flop's own leaf; the change moves the leaf's input
           from its tie net to the nearest tap of the clock that it needs
RESET_B    the reset net of the unit, taken from a neighbouring register of the
           same unit
D          the new logic, from spare gates of the same cluster
Q, Q_N     the loads of the change
=========  ======================================================================

A tap is a net of the clock tree of a register that the change names,
usually a register of the unit whose logic it changes, that drives leaf
buffers and has fewer than 8 loads. The flop then has as many stages as the
registers around it and runs in the same cycles, gated or not. The tap
nearest the leaf's input is taken, and the added wire must stay within the
reach of the tap's driver: 30 um for ``sg13g2_buf_2``, 70 um for
``sg13g2_buf_4``, 160 um for ``sg13g2_buf_8``, 330 um for ``sg13g2_buf_16``
and 9 um for a clock gate. Through each driver that keeps the tap's other
sinks within 20 ps at the slow corner, with 2.45 fF for the leaf's input and
0.183 fF/um of Metal3. ``flow/eco_spares.tcl`` writes the connection and
stops when no tap is within reach. Every spare flop has a tap of some
branch within reach (a median 28 um, at most 233 um), but the ungated core
clock has only five taps, near the control block, so only two clusters can
take that clock. The mapping script (section 13.4) adds the distance from a
cluster's spare flop to the nearest tap to the cost of the cluster. The new
flop is on no scan chain, so it and its input cone lose their fault
coverage.
A change is followed by timing in every mode at both corners on extracted
wires, and a hold miss is mended with a spare buffer in the D path. ``make
check_spares`` checks every cluster, the reach, the own leaf and the tied
input of every free spare flop on the final layout, and the hand-off list gives every spare cell
with its type, place and cluster.

12.4 Cells taken by release 3.1
-------------------------------

Release 3.1 (section 13) takes four spare cells in two clusters. They are
given in the following table, with the approximate middle of each cluster.

====================  ==================  ================  ==================================================
Cell                  Master              Cluster (um)      Function
====================  ==================  ================  ==================================================
``spare_35_mux2_1``   ``sg13g2_mux2_1``   35, (1223, 1323)  next state of ``status[0]``, RUN while the pin
                                                            register is low and RUN or DRAIN while it is high
``spare_35_dfrbp_1``  ``sg13g2_dfrbp_1``  35                ``status[0]`` register
``spare_45_dfrbp_1``  ``sg13g2_dfrbp_1``  45, (1341, 1527)  ``status[1]`` register
``spare_45_mux2_1``   ``sg13g2_mux2_1``   45                bit 0 of the read word, a 2:1 mux of two existing
                                                            nets that sets the bit on ID reads alone
====================  ==================  ================  ==================================================

No cell is added, removed, moved or resized, and only the Metal1 to Metal5
wiring of 19 nets changes. The status pads keep their routed output buffers,
because each register drives the head of its pad's existing buffer chain.
Of the 592 spare gates and flops, 588 stay free in the 74 clusters. The
hand-off list of spare cells leaves out the four that are taken, and ``make
check_spares`` checks the free ones as before and the taken ones against
that list. Release 4.0 re-spins the base layers from sources that hold both
registers and takes no spare cell, so all 592 spare cells of its layout are
free.

13 ECO of release 3.1
=====================

This section describes release 3.1 as it is built at its commit (d9cd027).
Release 4.0 takes its function into the RTL sources (section 1.7), and the
mapping and layout scripts of this section stay for the next metal-only
change.

Release 3.1 is built as a metal-only ECO on the final database of release
3.0, the way a block takes a change after its base layers are cut. The RTL,
constraints and flow scripts of 3.0 stay frozen, and ``make`` still rebuilds
its final DEF exactly (its SHA-256 sum is kept in
``eco/release_3_0_def.sha256``, and the ECO stops on any other start). The
RTL, model, testbench and constraint changes are patches in ``eco/`` that the
build applies to a copy under ``build/eco/src``, and the copy is synthesized
by the project's synthesis script, unchanged. The base layers of 3.0 stay as
they are. Every cell keeps its master, place and orientation, fill and tie
cells included, and only the spare cells of section 12.4 take new
connections.

13.1 Status registers
---------------------

Both status pins are driven by registers of the register file
(``xch_regs``). Their next states are given in the following table. DRAIN is
formed as in release 3.0, from the acquisition stopped, the datapath reset
released, no clear running and the datapath busy.

=============  ==================================  =====
Register       Next state                          Reset
=============  ==================================  =====
``status[0]``  RUN, or DRAIN and ``status[0]``     0
``status[1]``  OR of the ERRORS bits               0
=============  ==================================  =====

The ``status[0]`` register holds the pin high from a stop until its drain
ends. A drain that a histogram access or a clear starts while stopped finds
the register low and does not raise it. A datapath reset ends a drain in the
cycle in which it asserts, because DRAIN needs the datapath reset released.
The STATUS word keeps its decode of release 3.0, so the pin differs from
STATUS.RUN or DRAIN only in those short drains and by its delay (interface
specification, sections 2 and 3.2). Both registers take the core reset, which
``rst_n`` asserts asynchronously and the core's reset synchronizer releases,
as for every core register, so the pins are low during the chip reset.

13.2 Clock branch
-----------------

The two registers are clocked by the ungated core-clock branch of the
register file (its ``clk_free`` input), the branch of the frame-select
synchronizer. It is ``clk_core`` behind the test clock select and the root
buffer, and it passes no block or register clock gate. That branch runs in
every state in which a pin can change: run, stop, drain, clear, datapath
reset and idle. The register file's own block gate does not open when a
drain ends, so a register behind it could not follow the end of a drain.

Each spare flop hangs on the nearest leaf of that branch and on the nearest
net of the core reset tree that have room for one more load under the fanout
limit of 8. The connections are given in the following table.

=============  ======================  ==========================  =========
Pin            Spare flop              Clock leaf                  Reset net
=============  ======================  ==========================  =========
``status[0]``  ``spare_35_dfrbp_1``    ``clknet_leaf_19__01014_``  net6364
``status[1]``  ``spare_45_dfrbp_1``    ``clknet_leaf_13__01014_``  net6322
=============  ======================  ==========================  =========

The clock latency of both flops and the insertion delay of the layout are
given in run record Release 3.1, section 8.

13.3 Scan
---------

The spare flops are ``sg13g2_dfrbp_1``, not scan flops, so neither register
is on a scan chain. The chains still shift 9,388 flops in four chains, while
the netlist holds 9,390 registers. The two registers and the mux before the
``status[0]`` register are not tested by scan.

13.4 Mapping onto spare cells
-----------------------------

No tool computes a metal-only patch, so the mapping script
(``flow/eco_spares.py``) derives it from the routed netlist of 3.0 and the
synthesized netlist of the patched RTL, as the patch finder of section 11.1
does. It compares both netlists, finds the endpoints whose function changed
and the registers that are new, and maps each onto the smallest network of
spare gates of one cluster whose inputs are existing nets of 3.0. Random
simulation proposes the candidates, and an SMT solver proves each on the
whole cones of both netlists before it is used. The counterexample of each
refuted candidate is added to the simulation patterns, so that later
candidates are tried against it. The cluster is chosen by its distance to the
drivers and loads of the nets that the network joins, and a new register
takes the spare flop of that cluster.

13.5 Layout
-----------

The layout script (``flow/eco_spares.tcl``) reads the final database of 3.0,
takes each spare input that the patch uses off its tie cell and connects it
to the patch's net, and connects the spare flops to the clock branch and the
reset tree of section 13.2. The wires of every changed net are removed, and
the router routes those nets incrementally on Metal1 to Metal5. Every other
net keeps its wires unless the router must move one to make room, which it
did for one neighbour (``net4540``) in release 3.1. Bridges on the upper
layers mend an antenna fault without a cell. Timing and hold are met by the
choice of cluster and by the routes alone. Before and after routing, the
script checks that every cell keeps its master, place and orientation, and
stops otherwise.

A last round (``flow/eco_spares_fix.tcl``) then reads the extracted routes
and checks setup and hold at every endpoint of the patch's cells. A hold
miss takes a free spare buffer of the nearest cluster in front of its
endpoint, and the round repeats, three times at most. A setup miss stops the
build, because spare buffers cannot mend it. In release 3.1 the round found
no violation. The finish, fill and GDS steps of release 3.0 then run on the
result in ``build/eco/flow``.

13.6 Timing exceptions
----------------------

The crossing bound of section 3.3 on scan-data pins takes the paths given in
the following table out of related-clock timing. They are taken from the functional
timing reports of the 3.0 layout, with their setup slack at the slow corner.

===================  =========================================  =======================  ==========
From                 To (scan-data pin)                         Launch to capture clock  Slack (ns)
===================  =========================================  =======================  ==========
``scan_lockup_2_1``  ``u_engine[1].u_bank_even.s4_data[5]``     spi_sclk to clk_core     +0.913
``scan_lockup_0_0``  ``u_engine[0].u_bank_even.acc_rdata[20]``  porta_clk to clk_core    +0.941
``scan_lockup_3_0``  ``u_engine[1].u_bank_even.h1_data[29]``    portb_clk to clk_core    +0.985
``scan_lockup_1_1``  ``u_regs.resp_data[9]``                    spi_sclk to clk_core     +1.482
``scan_lockup_1_0``  ``u_spi.frame[16]``                        porta_clk to spi_sclk    +1.978
``scan_lockup_2_0``  ``u_spi.frame[26]``                        portb_clk to spi_sclk    +2.115
``portb_data[0]``    ``u_spi.miso_q``                           portb_clk to spi_sclk    +4.786
``u_spi.miso_q``     ``u_fifo_b.storage[10][6]``                spi_sclk to portb_clk    +8.128
===================  =========================================  =======================  ==========

Of the 200 functional endpoints that a path from another clock reaches, the
crossing bounds of section 3.2 covered 192, and these 8 were timed as if
their clocks were related. With the bound, none is left uncovered. The
first row was the limiting functional setup path of release 3.0. Without it,
the limiting functional setup path on the 3.0 layout is
``u_engine[1].u_scan.delay_high[2]`` to ``relative_high[31]`` at +0.924 ns
(slow corner), and the worst hold is unchanged (+0.115 ns slow, +0.100 ns
typical, +0.048 ns fast). The delay cell ``hold_end16929`` on the scan-data
pin of ``s4_data[5]`` was placed for the functional hold check of the first
row. It stays, because the base layers are frozen, and is no longer needed:
the functional path has no hold check now, and in shift and capture the
lockup latch launches half a scan period before the flop takes the bit.

13.7 Sign-off bounds
--------------------

The ECO has its own sign-off configuration with the same limits and a
``[frozen]`` table whose start is the final DEF of 3.0. Base layers, ports,
pins, pin order, outline and clock tree are kept, with the two spare flops
excepted by name, because they join the clock tree and the reset tree. Its
goals allow no cell added, removed, resized or moved, and bound the nets
rerouted at twice the nets that the patch touches, so that the router may
re-wire a neighbour beside each. The standard-cell area may not exceed that
of 3.0, and the functional setup slack at the slow corner must stay at least
+0.913 ns. The configuration names the synthesized netlist of the patched RTL
as its synthesis netlist, so the equivalence check proves the mapped logic
of the layout against it.
