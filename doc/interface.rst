.. ============================================================================
.. interface.rst: ports, frames, registers and access outcomes
.. ============================================================================

=====================================
Sargasso-XCH interface specification
=====================================

1 Overview
==========

Sargasso-XCH is an eight-channel time-correlation histogram processor. Two
four-channel TDC front-ends deliver timestamped events on two source-synchronous
ports. The chip merges both streams in timestamp order, and four pair engines
each histogram the delays from a start channel to a stop channel into 512 bins
of 32 bits. A host configures the chip and reads the histograms over an SPI
register interface that can be daisy-chained.

Release 4.0 comes in two speed grades, which differ only in the core and
port clocks. In both, the core clock runs at four times each port's event
rate, so every count of core or port cycles in this document holds for both.
The grades are given in the following table. Times are at the pads.

===============================  ==============================  ==============================
Item                             133.3 MHz grade                 150 MHz grade
===============================  ==============================  ==============================
Core clock ``clk_core``          133.3 MHz (7.5 ns)              150 MHz (6.667 ns)
Port clocks, A and B             100 MHz (10 ns)                 112.5 MHz (8.889 ns)
Control clock ``spi_sclk``       10 MHz (100 ns)                 10 MHz (100 ns)
Events per port, full rate       33.3 M events/s                 37.5 M events/s
Events merged, full rate         66.7 M events/s                 75 M events/s
Port inputs                      change 1.0 to 4.5 ns after the  change 1.0 to 4.5 ns after the
                                 forwarded clock's rising edge   forwarded clock's rising edge
Control pins                     40 ns input and output delay    40 ns input and output delay
                                 against ``spi_sclk``            against ``spi_sclk``
Scan shift                       25 MHz (40 ns) on ``clk_core``  25 MHz (40 ns) on ``clk_core``
Core, die                        1,905.12 um and 2,692 um        1,905.12 um and 2,692 um
                                 square                          square
Pads                             64: 42 signal, 22 supply        64: 42 signal, 22 supply
===============================  ==============================  ==============================

The function, registers, ID (0x58434803), pins and pad order of both grades
are those of release 3.1.

This document defines everything that can be observed at the pins: the ports,
the event and frame formats, the register map, the counters, the outcome of
every access in every state, and the behaviour of each reset. A testbench that
drives only the pins can be written from it.

2 Ports
=======

The signal ports are listed below. Every port goes through an I/O pad. Times are
at the pads.

===============  ====  ===========  ==============================================
Port             Dir   Clock        Function
===============  ====  ===========  ==============================================
``porta_clk``    in    own          port A forwarded clock, 100 or 112.5 MHz
``porta_frame``  in    porta_clk    high on beat 0 of an event
``porta_data``   in    porta_clk    12-bit beat data, bits 1:0 are scan_in[1:0]
``portb_clk``    in    own          port B forwarded clock, 100 or 112.5 MHz
``portb_frame``  in    portb_clk    as port A
``portb_data``   in    portb_clk    as port A, bits 1:0 are scan_in[3:2]
``clk_core``     in    own          core clock, 133.3 or 150 MHz; scan clock
                                     in test
``rst_n``        in    async        chip reset, active low
``spi_sclk``     in    own          SPI clock, 10 MHz, runs only during frames
``spi_cs_n``     in    spi_sclk     frame select, active low
``spi_mosi``     in    spi_sclk     serial data in, sampled on the rising edge
``spi_miso``     out   spi_sclk     serial data out, changes on the falling edge
``scan_en``      in    static       scan shift enable, 0 in functional use
``test_mode``    in    static       test mode, 0 in functional use
``scan_out``     out   clk_core     scan chain outputs, low in functional use
``status``       out   clk_core     levels, bit 0 running or draining, bit 1 error
===============  ====  ===========  ==============================================

The three input clocks are asynchronous to each other and to ``spi_sclk``.
``scan_en`` and ``test_mode`` must be held low in functional operation.

Each status pin is driven by a register on ``clk_core`` and shows its
condition one core cycle (7.5 ns at 133.3 MHz, 6.667 ns at 150 MHz) after the
condition changes, so that no decode glitch reaches a pad. The conditions are
given in the following table, in terms of the STATUS bits of section 4.2.

=============  ==============================================================
Pin            High in the next core cycle when
=============  ==============================================================
``status[0]``  RUN is set, or DRAIN is set while ``status[0]`` is high
``status[1]``  ERROR is set
=============  ==============================================================

``status[0]`` therefore rises with RUN and, after a stop, stays high until
the drain of that acquisition ends (section 3.2). DRAIN that is set while the
pin is already low does not raise it. Both pins are low during ``rst_n``
(section 6).

Before release 3.1 the pins had no registers of their own and followed
STATUS without the delay. ``status[0]`` followed RUN alone in release 2.0,
and RUN or DRAIN in releases 2.1 and 3.0.

2.1 Event ports
---------------

Each event takes three consecutive beats, sampled on the rising edge of the
port's forwarded clock. ``*_frame`` is high on beat 0 only. The beat contents
are given in the following table.

======  ==============================================================
Beat    ``*_data[11:0]``
======  ==============================================================
0       ``{channel[1:0], flags[1:0], timestamp[31:24]}``
1       ``timestamp[23:12]``
2       ``timestamp[11:0]``
======  ==============================================================

The global channel number is ``{port, channel}``, with port A as 0. Port A
therefore carries channels 0 to 3 and port B channels 4 to 7. A port carries at
most one event every three beats. Beats with ``*_frame`` low that do not follow
a beat 0 or a beat 1 are idle and are ignored.

Timestamps are unsigned 32-bit counts that wrap. Events of one channel must have
increasing timestamps (modulo 2^32). Two timestamps are compared as the signed
32-bit difference, so that an event is older than another when the difference
is negative.

The receiver checks the framing as follows.

- ``*_frame`` high on beat 1 or beat 2 abandons the partial event, counts one
  framing error and starts a new event with that beat as beat 0.
- An event with either flag bit set is received and counted in ``FLAGGED_*``
  when the merge takes it from the FIFO, where it is discarded. It takes no
  part in ordering or histogramming.
- An event that arrives while the port's 16-entry FIFO is full is dropped and
  counted in ``DROPPED_*``. While the merge is stalled, a port holds 17 events:
  16 in its FIFO and one waiting at the merge.

The framing, drop and flag counters count exactly when such events are at
least two port clock cycles apart. Denser framing errors may be undercounted,
but always set the error flag.

2.2 SPI frames
--------------

The SPI interface uses mode 0: ``spi_sclk`` idles low, ``spi_mosi`` is sampled
on the rising edge and ``spi_miso`` changes on the falling edge, MSB first. A
frame is the time for which ``spi_cs_n`` is low. The chip holds a 48-bit frame
register, shifted on each rising edge, and ``spi_miso`` shows its bit 47. A
frame of 48 bits therefore carries one command in and one response out, and a
chain of N chips takes 48 x N bits per frame.

A command is the last 48 bits shifted in before ``spi_cs_n`` rises, laid out as
in the following table.

===========  ========  =======================================================
Bits         Field     Meaning
===========  ========  =======================================================
47:46        ``op``    0 no operation, 1 read, 2 write, 3 reserved
45:32        ``addr``  register address
31:0         ``data``  write data, ignored by other operations
===========  ========  =======================================================

The command is executed after ``spi_cs_n`` rises. Counted in core cycles from
the one in which ``spi_cs_n`` rises, a read takes its register's value in the
third cycle, and a write takes effect from the sixth. A rise of ``spi_cs_n``
on a core clock edge can move both by one cycle, because the rise passes a
synchronizer. Its response is returned in the next frame. The first eight bits shifted out in that frame are bits 47:40 of
the previous command, and the next 40 bits are the response: an 8-bit status
code followed by 32 bits of data. The 40-bit response is loaded into the frame
register after the eighth rising edge of the frame, so that the eight command
bits already received are kept. The status codes are given in the following
table.

======  ===============  =====================================================
Code    Name             Meaning
======  ===============  =====================================================
0xA0    ``OK``           executed; a read returns its data, other ops 0
0xA1    ``BUSY``         not executed, a clear, drain or datapath reset runs
0xA2    ``RUNNING``      not executed, the access needs the acquisition stopped
0xA3    ``BAD_VALUE``    not executed, the value is out of range
0xA4    ``BAD_ADDR``     not executed, unmapped address or reserved op
0xA5    ``NO_RESPONSE``  the previous frame was not executed
======  ===============  =====================================================

``NO_RESPONSE`` is returned with data 0 when the core has no response ready at
the eighth edge: the previous frame ended while the core was in reset, or there
was no previous frame since the chip reset. The data field of every status
other than ``OK`` is 0. The upper nibble 0xA distinguishes a response from a
stuck-at line.

The frame timing must meet the following rules.

- ``spi_cs_n`` high time between frames is at least 1 us. A command completes
  within that time, except the histogram clear, which reports ``BUSY`` to
  later accesses until it ends.
- ``spi_cs_n`` falls at least 50 ns before the first rising edge of
  ``spi_sclk`` and rises at least 50 ns after the last falling edge.
- A frame has at least 8 bits. A frame carries 48 bits for each chip in the
  chain. A frame of 8 to 47 bits executes the frame register as it stands,
  that is, the low bits of the response loaded at the eighth edge followed by
  the bits received.

3 Operation
===========

3.1 Acquisition
---------------

Setting ``CONTROL.RUN`` starts the acquisition. Events from both ports are
merged in timestamp order and issued on an internal event bus, where each pair
engine takes the events of its start and stop channels. An event of the stop
channel is stored in the engine's ring of the 128 most recent stops. An event
of the start channel is paired with the stored stops, newest first. Each delay
``d = start - stop`` (modulo 2^32) takes the first of the following rules that
applies.

1. ``d`` of 2^31 or more (a stop newer than the start) is skipped. The scan
   goes on, and the entry stays in the ring.
2. ``d >= OFFSET + 512 * 2^WIDTH`` ends the scan. The entry and every older one
   are removed from the ring.
3. ``d`` smaller than the ``d`` of the previous entry that was not skipped as
   newer (a timestamp that wrapped) ends the scan in the same way. This holds
   also when ``d < OFFSET``.
4. ``d < OFFSET`` is skipped, and the scan goes on.
5. Any other ``d`` increments bin ``(d - OFFSET) >> WIDTH``.

An event whose channel is both the start and the stop channel of an engine is
first paired as a start and then stored as a stop, so it never pairs with
itself. A start that meets 128 stored entries without ending its scan counts
one ring overflow, because older stops in its window may have been overwritten.
This holds whatever the delays of the 128 entries, also when every one of them
is newer than the start or below ``OFFSET``.

The ring is emptied when an event of the engine's channels passes the newest
stored stop by more than ``OFFSET + 512 * 2^WIDTH``, and when no event has been
issued for ``FLUSH_CYCLES`` core cycles (section 3.2). An event of other
channels empties the ring in the same way, but only when the engine is idle as
the event is issued, that is, when it has finished every event of its channels
issued before. A busy engine ignores the event, then and later, so that it
never removes stops that a queued start still needs.

The engine works through the events of its channels in issue order. Each event
takes the engine at its issue or when the event before it is finished,
whichever is later, and holds it for the time given in the following table. An
event of other channels issued between the shortest and the longest end of
that work may be taken or ignored.

================================  ===============  ==================
Event of the engine's channels    Shortest work    Longest work
================================  ===============  ==================
stop                              1 core cycle     16 core cycles
start whose scan reads k entries  k/2 core cycles  k + 16 core cycles
================================  ===============  ==================

When both port FIFOs hold an event, the older one is issued first, and port A's
on equal timestamps, and port B's when they differ by exactly 2^31. When only
one holds an event, it is issued once it has waited ``MERGE_WAIT`` core cycles
from its arrival in the FIFO, so that a lone port is not held up by a silent
one. A port in reset is not waited for.

While its events wait, a lone port holds 17 of them, as while the merge is
stalled (section 2.1). At full rate a port delivers one event every three port
cycles (30 ns at 100 MHz, 26.7 ns at 112.5 MHz), four core cycles in either
grade, and fills those 17 places in 68 core cycles. The pointer crossings
keep each entry about eight core cycles beyond its wait, so a lone port at
full rate loses no event while ``MERGE_WAIT`` is at most 60. With a longer
``MERGE_WAIT``, a burst whose last event arrives less than ``MERGE_WAIT`` core
cycles after its first keeps exactly its first 17 events, and every later
event of the burst is dropped and counted in ``DROPPED_*``. In a longer burst
the port drops events whenever its FIFO is full, and the count then depends on
the clock crossing.

The merge can order only the events that have reached it. A start that reaches
an engine before newer stops is still paired with every older stop, because
newer stops are skipped. A stop that reaches the merge more than
``MERGE_WAIT`` cycles after a newer start of the other port is stored too late
for that start, and the pair is not counted. The front-ends must therefore
deliver each event within ``MERGE_WAIT`` core cycles of the events that the
other port sends at the same time.

Histogram counters saturate at 2^32 - 1. An increment of a saturated counter
sets the bank's saturation flag. Increments of one bin from any number of
delays in any cycles are all counted.

The chip is lossless at full rate on both ports (66.7 M events/s merged in the
133.3 MHz grade, 75 M events/s in the 150 MHz grade) when no start has more
than four stops between its timestamp and the far end of its window. Beyond
that the engines stall the merge, the port FIFOs fill, and events are dropped
and counted.

3.2 Stopping and histogram access
---------------------------------

Clearing ``CONTROL.RUN`` stops the acquisition. Events still arriving are
received, counted and discarded at the merge as they arrive, without
``MERGE_WAIT``. The engines finish the events they hold, which is the drain
shown in ``STATUS.DRAIN``. Histogram reads and writes and the histogram clear
need the acquisition stopped and drained. ``status[0]`` stays high until the
drain ends, so the host can wait on the pin instead of polling STATUS before it
reads the histograms.

DRAIN is also set for up to three core cycles after each histogram read or
write while stopped and at the end of each histogram clear, while the banks'
busy flags run out. No STATUS read can fall in those cycles. ``status[0]``
does not show them, and it stays low through the clear itself, so once it
has fallen after a stop it stays low until the next start. Apart from the
delay of section 2, the pin and STATUS.RUN or DRAIN differ exactly in those
cycles. In releases 2.1 and 3.0 the pin showed them as pulses of at most
three core cycles (22.5 ns).

Stopping leaves the rings as they are. After a restart, starts are paired
with the stops stored before the stop, and configuration written while stopped
applies to those stops too. They are binned with the new ``OFFSET`` and
``WIDTH``, and paired with the start channel that ``CHANNELS`` now names. Only
a datapath reset, a chip reset or the ``FLUSH_CYCLES`` count empties the rings
of stops that are no longer wanted.

The ``FLUSH_CYCLES`` count runs in every state. It restarts from ``FLUSH`` on
each issued event and empties every ring when it expires, while stopped too.
Events discarded while stopped are not issued and do not restart it. A write of
``FLUSH`` applies from the next issued event, so a count that is already
running expires as loaded, even after a write of 0. A datapath reset stops the
count.

The histogram clear (``COMMAND.CLEAR_HIST``) writes 0 to all 2,048 counters in
256 core cycles (1.92 us at 133.3 MHz, 1.71 us at 150 MHz). It also runs after
every chip reset and datapath reset.

3.3 Clocks in test
------------------

With ``test_mode`` high, every clock domain runs from ``clk_core`` and every
asynchronous reset is taken from ``rst_n`` directly, so that the scan chains
shift and capture from the core clock pad. The scan chains run from
``porta_data[1:0]`` and ``portb_data[1:0]`` to ``scan_out[3:0]`` while
``scan_en`` is high.

4 Registers
===========

Registers are 32 bits wide. Unused bits read 0 and are ignored on write. The
register map is given in the following table.

=================  ==========  ======  =============  ============================
Address            Name        Access  Reset          Function
=================  ==========  ======  =============  ============================
0x0000             ID          R       0x58434803     identification
0x0001             CONTROL     RW      0              bit 0 RUN
0x0002             STATUS      R       see 4.2        state
0x0003             COMMAND     W       --             resets and clears, 4.3
0x0004             ERRORS      RW1C    0              sticky error flags, 4.4
0x0005             MERGE_WAIT  RW      16             bits 7:0, core cycles
0x0006             FLUSH       RW      0x01000000     FLUSH_CYCLES, 0 disables
0x0008             EVENTS_A    R       0              events taken from port A
0x0009             EVENTS_B    R       0              events taken from port B
0x000A             FRAMING_A   R       0              framing errors, port A
0x000B             FRAMING_B   R       0              framing errors, port B
0x000C             DROPPED_A   R       0              events dropped, port A
0x000D             DROPPED_B   R       0              events dropped, port B
0x000E             FLAGGED_A   R       0              flagged events, port A
0x000F             FLAGGED_B   R       0              flagged events, port B
0x0010 + 8p        CHANNELS    RW      0              pair p channels, 4.5
0x0011 + 8p        OFFSET      RW      0              pair p delay offset
0x0012 + 8p        WIDTH       RW      0              pair p bin width 2^WIDTH
0x0013 + 8p        STARTS      R       0              pair p starts processed
0x0014 + 8p        OVERFLOWS   R       0              pair p ring overflows
0x2000 + 512p + b  HIST        RW      0              pair p, bin b counter
=================  ==========  ======  =============  ============================

Here p is the pair (0 to 3) and b the bin (0 to 511), so the pair registers lie
at 0x0010 to 0x002C and the histograms at 0x2000 to 0x27FF. Every other address
returns ``BAD_ADDR`` (section 5). This includes offsets 5 to 7 of each pair's
group and the addresses that a pair 4 or higher would take (0x0030 to 0x003F
and 0x2800 to 0x3FFF), which are refused in every state and change nothing.

The ID value 0x58434803 identifies the function of release 3.1, which
release 4.0 keeps in both grades. Releases 2.1 and 3.0 returned 0x58434802,
and releases 1.0 and 2.0 returned 0x58434801.

4.1 Counters
------------

``EVENTS_*`` and ``STARTS`` are 32-bit counters that wrap. ``FRAMING_*``,
``DROPPED_*``, ``FLAGGED_*`` and ``OVERFLOWS`` are 16-bit counters that
saturate at 0xFFFF. ``EVENTS_*`` counts every event taken from the port's FIFO,
flagged ones included, and events discarded while stopped. All counters are
cleared by the chip reset and by ``COMMAND.CLEAR_COUNT``. A counter that is
cleared in the cycle of an increment reads 0 afterwards.

4.2 STATUS
----------

The STATUS bits are given in the following table.

=====  ==============  =========================================================
Bit    Name            Meaning
=====  ==============  =========================================================
0      RUN             acquisition running (``status[0]``, section 2)
1      ERROR           any ERRORS bit set (``status[1]``, section 2)
2      BUSY            clear, drain or datapath reset in progress
3      RESET_A         port A in reset (chip or soft reset, until porta_clk releases it)
4      RESET_B         port B in reset
5      RESET_DP        datapath in reset
6      DRAIN           stopped, engines or banks still working (``status[0]``
                       after a stop, section 2)
=====  ==============  =========================================================

4.3 COMMAND
-----------

COMMAND bits act when written as 1. Several may be set in one write. Bits 3
and 31:6 are unused, and a read of COMMAND returns ``OK`` with data 0. The bits
are given in the following table.

=====  ==============  =========================================================
Bit    Name            Action
=====  ==============  =========================================================
0      RESET_A         reset port A's receiver and FIFO
1      RESET_B         reset port B's receiver and FIFO
2      RESET_DP        reset the datapath, stop the acquisition, then clear
4      CLEAR_HIST      clear every histogram counter (stopped only)
5      CLEAR_COUNT     clear every counter in 4.1 (stopped only)
=====  ==============  =========================================================

4.4 ERRORS
----------

ERRORS bits are set by hardware and cleared by writing 1. The bits are given in
the following table.

========  ================================================================
Bits      Set by
========  ================================================================
0, 1      a framing error on port A, B
2, 3      an event dropped on port A, B
7:4       a ring overflow in pair 3 to 0 (bit 4 is pair 0)
15:8      a saturated increment in bank 2p + odd (bit 8 is pair 0 even)
========  ================================================================

4.5 Pair configuration
----------------------

CHANNELS holds the start channel in bits 2:0, the stop channel in bits 6:4 and
the pair enable in bit 8. A disabled pair ignores every event. WIDTH holds a bin
width exponent from 0 to 22 in bits 4:0, and bits 31:5 are unused. OFFSET uses
all 32 bits. A write that sets WIDTH above 22, or that makes
``OFFSET + 512 * 2^WIDTH`` exceed 2^31, is refused with ``BAD_VALUE`` and
changes nothing. The check takes WIDTH from bits 4:0 alone, so a write of
0xFFFFFFE3 sets WIDTH to 3 and one of 0x37 is refused. An OFFSET of 2^31 or
more is always refused. The configuration registers, MERGE_WAIT and FLUSH can
be written only while stopped.

5 Access outcomes
=================

The outcome of each access depends on the chip's state, as given in the
following table. Running means ``RUN`` set. Busy means a histogram clear, a
drain or a datapath reset in progress. The ID, STATUS and ERRORS reads, and the
no-operation, are executed in every state.

==========================  ==============  ==============  ===============
Access                      Running         Busy            Stopped
==========================  ==============  ==============  ===============
read ID, STATUS, ERRORS     OK              OK              OK
read other registers        OK              OK              OK
read or write HIST          RUNNING         BUSY            OK
write CONTROL               OK              BUSY            OK
write configuration         RUNNING         BUSY            OK or BAD_VALUE
write ERRORS                OK              OK              OK
write COMMAND resets        OK              OK              OK
write COMMAND clears        RUNNING         BUSY            OK
write read-only register    BAD_ADDR        BAD_ADDR        BAD_ADDR
reserved op, unmapped       BAD_ADDR        BAD_ADDR        BAD_ADDR
==========================  ==============  ==============  ===============

The state is checked before the value. A write that is refused changes
nothing. A COMMAND write with a clear bit has the outcome of a clear, and when
it is refused its reset bits do not act. A frame that ends while the core is in
reset is not executed, and the next frame returns ``NO_RESPONSE``.

Where two requests meet on one resource, the outcome is defined as follows.

- Same-bin increments in consecutive cycles are all counted, in any spacing.
- A histogram access and an increment never meet, because histogram access needs
  the acquisition stopped and drained.
- An SPI access during a clear returns ``BUSY`` as in the table.
- A counter read in the cycle of an increment returns either value (the order is
  free). A clear and an increment in one cycle leave 0.
- A hardware ERRORS set and a write-1 clear of the same bit in one cycle leave
  the bit set.
- A stop and a start on one event are paired first and stored after.
- Events with equal timestamps on both ports are issued port A first.
- An event of other channels that meets queued or running work in an engine
  is ignored by that engine (section 3.1).
- A ``FLUSH`` write while the ``FLUSH_CYCLES`` count runs leaves the count as
  loaded (section 3.2).

6 Resets
========

Each reset clears the logic listed in the following table. A soft reset is
started by a COMMAND write, and its length is set by hardware.

==============  =============================  ================================
Reset           Clears                         Length
==============  =============================  ================================
``rst_n``       everything, registers to the   low at least 100 ns
                reset values of section 4
RESET_A         port A receiver and FIFO       32 core cycles, then until
                (both sides)                   porta_clk has released it
RESET_B         port B receiver and FIFO       as RESET_A
RESET_DP        merge, engines, rings, bank    16 core cycles, then the
                pipelines; clears RUN          256-cycle histogram clear
==============  =============================  ================================

``rst_n`` is asserted asynchronously in every domain and released
synchronously in each clock domain. The SPI frame register is cleared by
``rst_n`` only while ``spi_cs_n`` is high, so ``rst_n`` must not be released
during a frame. After ``rst_n`` rises, the core accepts SPI commands after four
core cycles, and the histograms read ``BUSY`` for the 256-cycle clear. The
status pins are core registers and fall as ``rst_n`` falls. After it they
stay low until RUN or an ERRORS bit is set.

A port reset clears both sides of the port's FIFO together, and the read side
stays in reset until the write side has been released by the port's clock. While
a port is in reset, its receiver ignores ``*_frame``, and the merge treats the
port as absent. An event that has already left the FIFO for the merge is issued.
A port whose forwarded clock is stopped stays in reset until the clock runs. A
datapath reset empties every ring and queue, stops the acquisition and clears
the histograms. Configuration, counters and port FIFOs are kept. A datapath
reset that meets a drain ends it in the core cycle in which the reset asserts,
and ``status[0]`` then falls with the delay of section 2. The datapath reset
starts a fixed number of core cycles after the synchronized rise of ``spi_cs_n``
that ends its frame. Pairs with the same configuration take every event in the
same core cycle, so a datapath reset cuts them at the same point of their work.

The minimum lengths cover the slowest clock that each reset must clear. 100 ns
of ``rst_n`` is at least ten core cycles and ten port cycles in either grade,
and the SPI logic needs no clock to clear.

``test_mode`` may fall in the same instant as ``rst_n`` rises, while
``clk_core`` is high so that no clock gains an edge as it switches back. The
core and each port then stay in reset until their own synchronizer releases
them on the second rising edge of their clock, so a port ignores the beats
sampled on the first two edges of its forwarded clock and takes an event whose
beat 0 is sampled on the third.
