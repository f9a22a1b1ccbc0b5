.. ============================================================================
.. verification.rst: test plan of the top-level testbench
.. ============================================================================

==============================
Sargasso-XCH verification plan
==============================

1 Testbench
===========

The testbench ``sargasso_xch_tb`` drives only the pins of ``sargasso_xch`` and
checks every response against a reference model written from the interface
specification. The model (``model/xch_model_pkg.sv``) is a package of classes:
the event and its beats, the SPI frame codec and the frame register of one
chip, the merge order, the pair engine with its 128-entry ring and the scan
rules of the specification's section 3.1, the histogram banks with saturation, and the register
file with its counters, status codes and access outcome table.

Events are queued per port together with the forwarded-clock edge at which
their first beat is driven. Each event starts no earlier than the one before it
in issue order, and timestamps rise along that order, so the merge issues the
events in the order in which the testbench gives them to the model. Only
directed cases depart from it (a late start, skewed ports, equal timestamps sent
port B first), and these give the model the order that section 3.1 defines.

Every SPI frame shifts out the response to the previous command, and all 48
bits are compared with the model. The data field is masked only for values that
move while traffic runs, such as counters read during traffic and the BUSY and
DRAIN bits while a drain is polled. Where the chip's own timing decides an
outcome, the testbench reads the chip's count, checks it against the bounds that
the specification allows, and gives the model the same count. This covers drops
beyond the stated limit (every start of such a run gives the same bins), starts
that a stop leaves to the drain, and events sent while a port reset runs.

The signals are driven as given in the following table.

=============  ===============  ==================================================
Signal         Period           Timing
=============  ===============  ==================================================
``clk_core``   ``+period_ns``   7.5 ns unless the plusarg sets it
``porta_clk``  10.0 ns          first rising edge at 1.3 ns
``portb_clk``  10.0 ns          first rising edge at 6.1 ns
port data      beat             change 2.5 ns after each rising edge
``spi_sclk``   100 ns           50 ns from ``spi_cs_n`` to the first edge and
                                from the last edge to ``spi_cs_n``, 1 us between
                                frames
``rst_n``      once per run     200 ns low at the start, 100 ns and 105 ns in the
                                reset run
``test_mode``  once             high for 104 ns within the 105 ns ``rst_n`` pulse
                                of the reset run, low in every other run
``scan_en``    static           low in every run
=============  ===============  ==================================================

``rst_n`` and ``spi_cs_n`` start inactive and change 1 ns into the run, so that
every start state, random or all ones, sees an edge on each asynchronous clear.
No output is judged before that reset has ended.

2 Runs
======

Each run is one plusargs entry, and ``+period_ns`` is added last. Every run ends
with ``BENCH PASS``, or prints ``BENCH FAIL`` and calls ``$error``. A watchdog
ends a run that is still going after 30 ms of simulated time. The runs are
listed in the following table, with the simulated time and the Verilator 5.046
time on one core of the build machine.

.. list-table::
   :header-rows: 1
   :widths: 22 56 11 11

   * - Plusargs
     - Covers
     - Simulated
     - Time
   * - ``+test=workload``
     - idle window, sustained window, bright-source burst, every histogram
       read out in full
     - 12.89 ms
     - 6.0 s
   * - ``+test=regs``
     - NO_RESPONSE in the first frame after reset, reset values, write and
       read-back of every writable register with unused bits set, back-to-back
       reads, every status code, the addresses of pair 4 refused and pair 0
       unchanged by writes to them, WIDTH and COMMAND writes with bits above
       their fields, a read of COMMAND, two-chip daisy chains with the second
       chip after and before the chip
     - 2.21 ms
     - 1.4 s
   * - ``+test=access``
     - every row of the access outcome table while stopped, running and
       draining, refused writes changing nothing, ``BAD_VALUE`` for WIDTH
       above 22 and for OFFSET plus range above 2^31, a frame that ends in
       reset
     - 4.31 ms
     - 2.8 s
   * - ``+test=binning``
     - delays at OFFSET - 1, OFFSET, bin edges, last bin and range end with
       WIDTH 0, 1 and 22, several stops per start, equal timestamps on both
       ports, saturation through bin writes and its ERRORS bit
     - 1.29 ms
     - 0.8 s
   * - ``+test=ring``
     - ring overflow at 128 entries, laps without overflow, a late start, a
       start behind a long scan with a passing event, FLUSH_CYCLES with quiet
       gaps, flagged and other events, FLUSH 0, one channel as start and stop,
       a passing event on an idle ring, the timestamp wrap, the wrap rule at
       WIDTH 22, a dark stop channel, the wrap rule below OFFSET, full rings
       with every delay newer or below OFFSET, an event of other channels
       during a running scan, rings across a stop and restart and across
       configuration writes, FLUSH_CYCLES while stopped and a FLUSH write
       while its count runs, a low entry behind a newer high entry and a
       counted entry, a stop that waits at a full ring with an odd head
     - 7.97 ms
     - 4.9 s
   * - ``+test=backpressure``
     - long scans stalling the merge on two engines, drops beyond the stated
       limit, skewed ports with MERGE_WAIT 32 and 4, one port at full rate
       with the other silent, port B held in reset without a clock at
       MERGE_WAIT 255
     - 5.96 ms
     - 3.6 s
   * - ``+test=samebin``
     - same-bin increments from back-to-back starts in both banks of every
       pair, five distinct bins filling one bin queue at two bins a cycle,
       the one-start-one-stop pattern at four stops per window
     - 2.56 ms
     - 1.6 s
   * - ``+test=resets``
     - framing errors and flagged events, ``rst_n`` at 100 ns in mid-traffic
       with a frame and an event in the first cycle after it and the status
       pins checked 1 ns after it falls, each soft reset alone and all three
       in mid-traffic, ``rst_n`` within the soft resets, ``rst_n`` swept over
       an SPI frame end and over a port event, port resets swept over an
       event's transfer and the cycles after they end, datapath resets swept
       over an event's transfer, port resets released under beat 0 of an
       event, test mode left as ``rst_n`` rises with beats on the first three
       edges of each port clock after it
     - 4.68 ms
     - 2.9 s
   * - ``+test=random +seed=1``
     - two epochs of random configuration and traffic, each built as one
       stream per port and issued in the order of the model's merge, equal
       timestamps across the ports included, the second epoch through the
       timestamp wrap, framing errors and flagged events, frames read during
       traffic, engine load held below the point of drops
     - 5.74 ms
     - 3.6 s
   * - ``+test=flush``
     - each way a stop leaves the ring, in all four engines at once: a scan
       ended at exactly the range end by a lone stop and inside the ring, in
       both entries of a ring word, a processed stop and a passing event on
       an idle engine at the range end and one beyond, in both halves of the
       timestamp range, FLUSH_CYCLES, and a FLUSH_CYCLES flush that waits
       behind queued starts in each input FIFO entry
     - 1.66 ms
     - 1.1 s
   * - ``+test=limits``
     - the exact number of events that a held port takes in a burst, at four
       FIFO pointer positions, MERGE_WAIT 255 counted from each event's own
       arrival for a lone port, over every FIFO entry, and the exact drops of
       a lone port at full rate with MERGE_WAIT 255 and 100
     - 2.90 ms
     - 1.8 s
   * - ``+test=lockstep``
     - a datapath reset in each of 40 core cycles after a start that meets
       saturated bins in all four pairs, which must cut every pair at the
       same point of its work
     - 4.68 ms
     - 3.0 s

The times are processor seconds, the least of three or four rounds, in a
Verilator build made with the options of the sign-off command's bench check,
on the RTL of release 1.0 with four pairs. The twelve runs took 31.9 s
together, where the three-pair bench took 28.1 s measured in the same way.
``test=workload`` grew most, from 4.4 s to 6.0 s, because it reads a fourth
histogram in full. A single round on the loaded build machine took up to
52.5 s.
The times of ``test=samebin``, ``test=flush`` and ``test=ring`` are scaled by
simulated time from their earlier figures, since the cases of section 5.1 were
not measured in that way.

The register clock gates of release 2.0 make the Verilator build about four
times slower, because each gated clock is scheduled of its own. The sign-off
command's bench check took 145 s for all twelve runs in the CI run of commit
c6d1c3f, against the 40 s that the command asks for, and notes that this
makes its gate-level and mutant checks slow (the mutant check took 819 s in
that run). No run was shortened to meet the 40 s.

The bench moved from three pair engines to four with the changes given in the
following table. No check was removed or widened. The register map of the
Sargasso-XCH interface specification, section 4, now holds pairs 0 to 3, so
the sweeps over pairs run to pair 3, and pair 4 is the first that must return
``BAD_ADDR``. These boundaries, the sustained window, the histogram checks and
the random run follow ``NUM_PAIRS`` and needed no change.

=================  ===============================================  ===============================================
Place              Change                                           Reason
=================  ===============================================  ===============================================
model, sizes       ``NUM_PAIRS`` from 3 to 4                        the chip's pair count, which sets the model's
                                                                    engines, its register map and its ERRORS bits
workload, burst    pair 3 takes start channel 5 and stop channel    the burst must drive every bank of every pair
                   3, gets its 16 stops on channel 3, and takes     in each cycle
                   the port B starts that went to an unused
                   channel before
workload, burst    port B drops must equal the unprocessed starts   port B carries no event outside the pairs now,
                   of pairs 2 and 3, as port A's do for pairs 0     so the margin for the unused channel's events
                   and 1, in place of a range                       is gone
lockstep           STARTS read and compared for every pair, the     pair 3 has its own STARTS and the saturation
                   saturation flags of each bank compared over      bits 14 and 15 of ERRORS
                   all pairs, and ERRORS compared to the model
                   outside bits 15:8 rather than 13:8
regs               pair 0's OFFSET and bin 511 read back after the  pair 4's addresses equal pair 0's in the low
                   refused writes to pair 4                         bits that select one of four pairs, so a write
                                                                    that is wrongly taken lands in pair 0
=================  ===============================================  ===============================================

The two cases that section 3.1 gives for late events are in
``test=ring``: a start stamped 990 that arrives after port B's stops at 900,
950 and 1000 counts 40 and 90, and the next start at 1010 counts 10, 60 and
110; a start at 1500 queued behind a long scan counts 500 although an event
stamped 1600 passes on the bus meanwhile.

The cases for the rules of the specification's sections 3.1 and 3.2 close
``test=ring``. With OFFSET 0x3FFFFE00 and WIDTH 21, stops at 0xC000054C,
0x442, 0x40000442, 0x80000442, 0xC0000442 and 0x3E8 meet a start at 0x44C. The
entry at 0x442 gives delay 10, below OFFSET and below the delay of the newer
entry at 0xC0000442, so the scan ends there, and bin 0 counts one where
skipping it would count two. Pair 1 then holds 128 stops below its OFFSET of
10,000, and pair 2 holds 128 stops newer than a late start. Each start counts
one overflow, and the next start of pair 2 still finds the 64 stops of its
range. A start at 1001 behind 126 stops holds pair 2 for at least 63 cycles,
so an event of channel 3 one port slot later is ignored although it passes
the newest stop by 600, and a late start at 1500 then counts 500, 504 and 508.
Stops stored before a stop and restart pair after it, and after OFFSET, WIDTH
and CHANNELS writes they are binned with the new values. With FLUSH 8000
(60 us) the rings empty while stopped, although events arrive meanwhile. A
count that runs when FLUSH is set to 0 still empties them, and the next issued
event loads 0, so that a ring stays for 70 us.

A stop that should have left a ring shows in the histograms only when a later
start reaches it, so ``test=flush`` looks for every such stop with a start
whose timestamp, modulo 2^32, puts it back in range. With OFFSET 0 and WIDTH 0,
a lone stop at b meets a start at b + 512, exactly the range end, which ends
the scan without a flush. A start at b + 0x8000_0100 skips the stop as newer,
and a start at b + 50 would count it in bin 50, where the model expects
nothing. Inside the ring, stops at b, b + 5, b + 30 and b + 412 meet a start at
b + 532, which counts 120 and 502 and removes the two oldest. A start at b + 60
then counts only 30. Every pair takes the same channels in this run, so each
case runs in all four engines. The passing cases use OFFSET 37 and WIDTH 1
(range end 1061), and their bases end in 1, 20, 32 and 45 so that the flush
threshold differs in its low bits, bit 5 among them.

The specification gives the port FIFO depth of 16 but not how many events of
a port the merge holds while it is stalled. The testbench counts one, the
event that waits at the merge, so a port whose engines are all held takes
exactly 17 events of a 24-event burst and drops 7. This is checked at four
values of the FIFO read pointer modulo 4. In the merge wait case of
``test=limits``, port B sends fifteen starts back to back with MERGE_WAIT 255
(1.91 us). A port A stop stamped 5 before start k that arrives 1 us after start
k is issued ahead of it and pairs with start k and every later one. One that
arrives 2.9 us after start k comes after every start, because each start waits
from its own arrival, and pairs with none.

In the lone-port case of ``test=limits``, port A alone sends 40 events at full
rate with MERGE_WAIT 255 and 24 with MERGE_WAIT 100. The last event arrives
156 and 92 core cycles after the first, before any event is issued, so
DROPPED_A must grow by exactly 23 and 7 and the 17 events kept must give the
model's bins.

In ``test=lockstep`` all four pairs take start channel 0 and stop channel 4
with OFFSET 0 and WIDTH 0, and bins 20 and 21 of every bank are first written
with 0xFFFFFFFF. Two port B stops in one ring word and a port A start then give
each bank a saturated increment. The frame with RESET_DP ends so that
``spi_cs_n`` rises 60 ns plus k core cycles after the start, for k from 0 to
39. After each step, EVENTS_A must have grown by one, the STARTS counts of the
four pairs must have moved alike, and each bank's saturation bit in ERRORS
must be equal in all pairs. A reference step without reset comes first. The
sweep must see the start lost, counted without flags and counted with every
flag, or the run fails.

In the release sweep of ``test=resets``, beat 0 of an event of channel 3 or 7
lands in each port cycle from 180 ns to 530 ns after the frame that starts the
port reset, so the sweep must take some of these events and lose others. An
event is taken whole or not at all, so no channel 0 or 4 stop with a zero top
byte can appear, and the start that follows on the other port, stamped 0x100
after the event's lower 24 bits, must count nothing.

The last case of ``test=resets`` holds ``rst_n`` low for 105 ns with
``test_mode`` high for all but its first nanosecond, and lowers ``test_mode``
as ``rst_n`` rises, 1 ns after a rising edge of ``clk_core``. Each port then
samples beat 0 and beat 1 of an event on the first two edges of its clock and
a whole event from the third. Both ports must count the whole event and no
framing error, and the status pins must stay low.

3 Figures
=========

The workload run prints the figures given in the following table, for the RTL
at this revision with four pairs and for the three-pair bench and RTL before it.
The windows start later with four pairs because the fourth pair's
configuration and histogram reads take more frames.

=========================  ==========  ===========  =====================================================
Figure                     Four pairs  Three pairs  Measurement
=========================  ==========  ===========  =====================================================
``events_per_kcycle``      499.98      499.98       events taken in the sustained window, less those lost,
                                                    per 1000 core cycles
``lost_events``            0           0            drops and histogram differences of that window
``burst_bank_duty_pct``    100.0       100.0        share of bank cycles with an increment in the burst
``idle_start_ns``          76351       58801        start of 10 us armed with no events and no frames
``idle_end_ns``            86351       68801
``sustained_start_ns``     108776      91226        first beat of the sustained window
``sustained_end_ns``       228781      211231       last beat of the sustained window
``burst_start_ns``         653191      565261       first beat of the burst
``burst_end_ns``           683196      595266       last beat of the burst
=========================  ==========  ===========  =====================================================

In the sustained window each port sends one event every three beats, 4,000
events each, with every pair configured. Port B sends a stop and port A a start
stamped 60 later in each 4-cycle slot. The first quarter drives pair 0 alone at
four stops per window with all four delays in one bank, the second quarter does
the same with alternating banks, and the second half spreads the slots over all
pairs. EVENTS_A and EVENTS_B are read before and after the window. The figure
is the difference, less the lost events, divided by the window length in core
cycles at ``+period_ns``. The window runs from the first beat to the end of the
last beat, 120 us or 16,000 cycles, and its ends are placed to within one port
cycle, so edge effects stay under 0.01%. ``lost_events`` adds DROPPED_A,
DROPPED_B and the absolute difference from the model in every bin that the
window hits and its neighbours, read before the burst.

The burst loads 16 stops per pair, one bin apart at WIDTH 12, and then sends
only starts at full rate on both ports, those of pairs 0 and 1 on port A and
those of pairs 2 and 3 on port B. Each engine thus gets a start every eight
cycles, and every start reads eight ring words, each feeding both banks of its
pair. The duty is 16 times the starts processed (STARTS, read back and checked
through the histograms) over eight banks times the burst length in core
cycles. Starts still queued when the last beat ends count too, which can lift
the figure above the share inside the window by the engines' backlog at that
moment.

4 Known misses
==============

The cases in the following table are not covered, with the reason for each.

=============================================  =================================================
Case                                           Reason
=============================================  =================================================
BUSY during a histogram clear, after a reset   The clear takes 1.92 us and the datapath reset
or during a datapath reset                     2.04 us, while the next command ends at least
                                               5.85 us later at 10 MHz with 1 us between
                                               frames. BUSY is covered through a drain.
Commands in the four core cycles after         A frame cannot end there without ``rst_n`` rising
``rst_n`` rises                                during it.
Saturation of the 16-bit counters and wrap     Needs at least 65,535 errors, drops or overflows,
of EVENTS and STARTS                           or 2^32 events, far beyond a run.
Framing errors closer than two port cycles     The specification allows them to be undercounted.
A counter read in the cycle of an increment,   The order is free, and the cycle cannot be chosen
an ERRORS set and clear in one cycle           from the pins.
Same-bin spacing in cycles                     The spacings of 1 to 4 cycles come from the
                                               construction of the starts and cannot be seen at
                                               the pins. Every increment is checked.
The exact end of a soft reset                  It is not visible at the pins, so events are swept
                                               over the window in which it ends.
Drops of a lone port in a burst that lasts     The count then depends on the clock crossing.
longer than MERGE_WAIT
An event of other channels issued between the  Either outcome is allowed there, and the end of
shortest and longest work of an engine         the work is not visible at the pins.
Scan, and test mode apart from its exit with   Outside functional use, left to the scan shift
a reset release                                simulation.
Mutants 4, 28, 91 and 98 of the release 5.0    Their changes never reach a pin (section 5.2).
draw
=============================================  =================================================

The testbench tells the model whether an engine is idle when an event of other
channels is issued. The directed cases place such events outside the window
that the specification leaves open. In other traffic the model takes every
engine as busy. No start is late there, and timestamps advance by less than
2^30 between datapath resets, so either outcome gives the same histograms.

5 Mutants
=========

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and needs 26 and 14 of them caught. The draw follows the design, so each
RTL change that adds or renames logic gives a new draw, and a mutant number
holds only within its draw. The results of each draw are given in the
following table.

=========================================  ============  =============
Draw and runs                              All modules   Control logic
=========================================  ============  =============
earlier draw, nine runs                    20 of 30      18 of 20
earlier draw, eleven runs                  26 of 30      20 of 20
frozen RTL, eleven runs                    25 of 30      20 of 20
frozen RTL, twelve runs                    27 of 30      20 of 20
reset selects of test mode                 26 of 30      20 of 20
test-mode exit case                        27 of 30      20 of 20
four pairs                                 24 of 30      17 of 20
four pairs, cases of section 5.1           27 of 30      18 of 20
four pairs, ring cases of section 5.1      27 of 30      19 of 20
release 5.0 clock gates                    28 of 30      18 of 20
needed                                     26 of 30      14 of 20
=========================================  ============  =============

The twelve-run figures on the frozen draw are those of the whole sign-off run
recorded in the run table. The row of the ring cases is counted from the
sign-off command's four-pair verdicts and the runs by hand of section 6. The mutants that
``test=lockstep`` and the test-mode exit case catch, and those that the cases
added before them catch in the earlier draws, are listed in the following
table.

======  ==================================================  ==================
Number  Change                                              Caught by
======  ==================================================  ==================
2       port B frame capture flop never reset               ``test=resets``
8       arrival stamp of port B FIFO entry 8 written on     ``test=limits``
        the inverted condition (earlier draw)
10      second stage of the core reset synchronizer never   ``test=resets``
        reset
11      port A read pointer synchronizer bit 0 stuck at 1   ``test=limits``
13      port A reset synchronizer stages not cleared by     ``test=resets``
        ``rst_n`` in test mode (test-mode draw)
15      clock of the pair 0 clock gate inverted             ``test=lockstep``
17      pair 2 ignores passing events of other channels     ``test=flush``
23      pair 1 odd bank saturation pulse never reset        ``test=lockstep``
27      pair 0 flush threshold bit 5 stuck at 1             ``test=flush``
96      pair 1 loses the passing flush for some stamps      ``test=flush``
108     pair 2 high entry of a ring word never ends a scan  ``test=flush``
======  ==================================================  ==================

Mutant 15 makes engine 0, its SRAMs and its readout stage work on the falling
edge. Counts and order do not change, but a datapath reset then cuts pair 0
one cycle later than pairs 1 and 2. Mutant 23 keeps the saturation pulse
through a datapath reset that lands in its cycle, which sets the ERRORS bit
of one bank alone. The earlier reason for 23, that no reset can be placed on
one core cycle from the pins, did not hold, because the datapath reset
follows the end of its SPI frame by a fixed number of core cycles.

Mutant 13 holds the test-mode input of port A's stage select high. The stages
then count up on ``clk_core`` while ``rst_n`` is held low in test mode, and
port A leaves reset as soon as test mode ends. The port takes the two beats
that the design ignores, so the whole event that follows counts a framing
error in FRAMING_A, ERRORS and ``status[1]``.

5.1 Four-pair draw
------------------

The move to four pairs left six survivors over all modules and three in
control logic. Most of them sit in pair 2, pair 3 or engine 0, which the
same-bin patterns and the flush cases had not reached. The patterns of
``test=samebin`` now run on pairs 0, 2 and 3 together while pair 1 stalls the
merge, and then on pair 1 while pair 0 stalls it. Two patterns were added,
five distinct odd bins and five distinct even bins per start. Twelve such
starts in a row fill one bin queue at two bins a cycle, and a queue pushed
past its eight entries then overwrites a bin that differs from the one it
replaces. ``test=flush`` gained a FLUSH_CYCLES flush that meets busy engines.
FLUSH is set to 40 cycles, and four starts over 100 stops hold each engine for
about 200 cycles, so the count expires while two starts wait in the input
FIFO. The flush then rides on the next start, which is queued behind them and
must find an empty ring. Each round pushes three FIFO entries, so eight rounds
place that start in every entry. The results are given in the following
table.

======  ==================================================  ==================
Number  Change                                              Result
======  ==================================================  ==================
2       bit 2 of the odd queue count of engine 3 stuck at   ``test=samebin``
        0 in the queue room sum
5       forwarding flag of the second write stage of pair   ``test=samebin``
        2's odd bank inverted
24      flush tag of entry 6 in engine 0's input FIFO       ``test=flush``
        stuck at 0
103     entry 4 of engine 2's input FIFO written by every   ``test=flush``
        event (control logic)
91      low-entry wrap compare of engine 3 inverted         ``test=ring``
        (control logic)
95      mirror high word of engine 3 loaded in every cycle  survives, listed
        of its half (control logic)                         miss
======  ==================================================  ==================

Mutant 2 lets the odd queue of pair 3 take up to 12 bins. With the repeated
same-bin patterns the overwritten entries held equal bins, so the histograms
did not change. Mutant 5 drops the forward of a write three slots ahead, and
the read then takes the SRAM's old word. Mutant 103 replaces the first of two
queued starts with the second, which moves one count from bin 27 to bin 28.

Mutant 91 needs a ring word whose high entry is newer than the start while
the low entry and an earlier entry of the same scan are older. Only then is a
low entry tested against the previous delay, and the mutant inverts that
test. The case ``ring_newer_high_entry`` of ``test=ring`` builds such a word
in all four pairs with OFFSET 0 and WIDTH 22, where no delay ends a scan or
empties a ring. Stops at 0x0F00_0000, 0x8000_0000 and 0xF000_0000 rise modulo
2^32, but a start at 0x1000_0000 finds only the middle one newer. The scan
counts the newest stop from the mirror word (delay 0x2000_0000, bin 128) and
then reads the word of the other two. The low entry there has delay
0x0100_0000, below the previous one, so the scan ends and the entry leaves
the ring. A stop at 0 and a start at 0x1000_0010 then count bins 64 and 128,
and the read word again holds a skipped high entry, this time over the removed
low entry. With the mutant, pair 3 counts the low entry in bin 4 at both
starts.

Mutant 95 loads the high half of the mirror word in every cycle after a write
phase that targets the high half, rather than only in the cycle after the
write. The extra loads matter only while a stop waits to be written, and the
head is then odd, so the high half of the mirror word is unwritten and every
mirror slot issued before the write ignores it. A mirror slot issued in the
cycle of the write or later reads the mirror after the write has loaded it
anyway. A stop cannot wait at a full ring while the mirror slot of the start
before it is still in the lanes, because a start over a full ring either reads
all 64 words or ends its scan, which lowers the count. The case
``ring_write_at_full`` of ``test=ring`` comes as close as the design allows.
129 stops fill every ring with the head at 129, and a late start finds them
all newer, reads the whole ring and counts an overflow. The next stop waits
three cycles for the lanes to empty and then laps into the high half of the
newest word, and the start behind it issues its mirror word in the cycle of
that write. It must count bins 6 to 510 in steps of 8. The mutant loads the
waiting stop two cycles early, and the start still counts the same bins.

The sign-off command's mutant check with both cases (``signoff run --only
mutants``, 1,271 s on four threads) caught 27 of 30 over all modules and 19 of
20 in control logic. It caught mutant 91 in ``test=ring`` and left mutants 4,
6, 25 and 95.

Four mutants of the four-pair draw survive because their change never
reaches a pin. They are listed misses, with the reasons given in the following
table.

======  ==================================================  ==================================================
Number  Change                                              Reason
======  ==================================================  ==================================================
4       SPI status code register never reset                Only the execute step reads it, and that step is
        (``status_code`` in ``xch_regs``)                   reached only through the decode step, which always
                                                            loads it. Its reset value never reaches a pin.
6       arrival stamps of port A FIFO never reset           A stamp is read only for an entry that the
        (``stamp`` in ``xch_async_fifo``)                   synchronized write pointer passed in an earlier
                                                            cycle, and that cycle writes the stamp with the
                                                            read clock gate open. This holds after every chip
                                                            or port reset, in mid-traffic too.
25      increment flag of the third stage of pair 3's       The flag still loads the second stage's flag on
        even bank never reset (``s3_inc`` in                every clock edge. The engine clock gate opens while
        ``xch_hist_bank``)                                  the datapath reset is low (``engine_gate_enable``
                                                            in ``xch_core``), and that reset lasts at least one
                                                            core edge at its minimum length, on which
                                                            ``s2_inc`` is already clear. So the flag is clear
                                                            before the write stage leaves reset.
95      mirror high word of engine 3 loaded in every cycle  The extra loads fall only while a stop waits to be
        of its half                                         written into the high half of the newest word.
        (``mirror_pending`` stuck at 1 in the enable of     Every mirror slot that uses that half reads it
        ``u_gate_mirror_high`` in ``xch_engine``)           after the write, so every delay and bin stays the
                                                            same.
======  ==================================================  ==================================================

Mutant 4 and mutant 6 are the same changes as mutants 4 and 5 of the frozen
draw. That draw's third listed miss, the histogram write data loaded on the
inverted condition, is not in the four-pair draw.

5.2 Release 5.0 draw
--------------------

The clock gates that release 5.0 adds to the engine, bank and FIFO words, and
the narrower engine gate enable, give a new draw. The sign-off command's
mutant check on that RTL caught 28 of 30 over all modules and 18 of 20 in
control logic. Mutants 4 and 28 are the same changes as mutants 4 and 25 of
the four-pair draw, and mutant 98 is the same change as mutant 95. Mutant 6
of the four-pair draw is no longer drawn, and number 91 now stands for
another change. None of the four survivors reaches a pin in functional
operation, and each is proved in section 9. The testbench and model are
locked, so they stay listed misses, with the reasons given in the following
table.

======  ==================================================  ==================================================
Number  Change                                              Reason
======  ==================================================  ==================================================
4       SPI status code register never reset                Only the execute step reads it, and that step is
        (``status_code`` in ``xch_regs``)                   reached only through the decode step, which always
                                                            loads it.
28      increment flag of the third stage of pair 3's       The flag loads ``s2_inc`` on every edge of the
        even bank never reset (``s3_inc`` in                engine clock, whose gate is open while the
        ``xch_hist_bank``)                                  datapath reset is low. That reset rises on a core
                                                            clock edge, which also clocks the bank while
                                                            ``s2_inc`` is still clear, so the flag is clear
                                                            before the write stage leaves reset.
91      entry 1 of engine 2's even bin queue loads the low  The extra load lands in a queued entry only when
        bin whenever its gate opens with the write pointer  the queue holds 8 bins and a bin is due. A slot
        at 0 (``push_high & push_low`` stuck at 1 in        issues only while ``even_committed`` is at most
        ``g_queue[0]``, control logic)                      11, which leaves no bin due while the queue holds
                                                            8. Both copies write the entry alike before it is
                                                            queued again.
98      mirror high word of engine 3 loaded in every cycle  The extra loads fall only while a stop waits to be
        of its half (``mirror_pending`` stuck at 1 in the   written into the high half of the newest word.
        enable of ``u_gate_mirror_high``, control logic)    Every mirror slot that uses that half reads it
                                                            after the write.
======  ==================================================  ==================================================

6 Runs made
===========

With three pairs, all twelve runs passed on the RTL in Verilator 5.046 as the
sign-off command builds it, from the start states of all zeros, all ones and a
random seed, and in the four-state simulator from unknown states with the
kit's cell, pad and SRAM models (``make sim``, every run). The mutant figures
are those of the sign-off command's bench and mutants checks. The new cases
were seen to fail on the mutants that they catch, in both simulators, and the
testbench was earlier seen to fail against a model with saturation removed. The
random run used to stop in Verilator with a null handle in the model's merge
order, because that simulator evaluated both operands of a condition on a
queue element past its end. The merge order now compares copies of the
timestamps and flags. The gate-level runs and the coverage check are those of
the whole sign-off run. The random two-state start in the four-state simulator
was not run then. The simulator commands are kept in ``tools/``.

The cases for the rules of the specification's sections 3.1, 3.2, 4.3 and 4.5
came after that. With them, the twelve runs pass in the sign-off command's
bench check, coverage reaches 100% of lines and 99.5% of branches, and 26 of
30 mutants over all modules and 20 of 20 in control logic are caught. The draw
now includes the reset selection of test mode, whose mutant 13 survived there
beside the three survivors of the table above. ``test=regs``,
``test=ring`` and ``test=limits`` pass in the four-state simulator. Each new
case was seen to fail in Verilator against a model, or an expected drop count,
changed to the rule that the case rules out. The other nine runs, the start
states of all ones and random, and the gate-level runs were not rerun with
these cases.

The test-mode exit case of ``test=resets`` came after them. With it, the twelve runs
pass in the sign-off command's bench check (27.5 s together), coverage stays at
100% of lines (814) and 99.5% of branches (377 of 379), and 27 of 30 mutants
over all modules and 20 of 20 in control logic are caught, mutant 13 by
``test=resets``. ``test=resets`` also passes in the four-state simulator. The
case was seen to fail in both simulators against a copy of the RTL with the
test-mode input of port A's stage select tied high, with FRAMING_A at 1, ERRORS
at 0x1, STATUS at 0x2 and the status pins at 10. The other eleven runs in the
four-state simulator, the start states of all ones and random, and the
gate-level runs were not rerun with this case.

The move to four pairs came last. All twelve runs pass with it in the
four-state simulator from unknown states, with the kit's cell, pad and SRAM
models, and in the Verilator build of the sign-off command's bench check from
the start state of all zeros. Both were run on the RTL of release 1.0 with
``NUM_PAIRS`` set to 4. ``test=lockstep`` was seen to fail in the four-state
simulator against a copy of that RTL whose pair 3 clock gate takes the
inverted core clock, with pair 3 taking a start that pair 0 lost and with its
saturation flags alone set. The start states of all ones and random, the
gate-level runs, coverage and mutants were not rerun with four pairs.

The sign-off command's mutant check on the four-pair RTL then caught 24 of 30
and 17 of 20. The cases of section 5.1 came after it. With them, all twelve
runs pass in the sign-off command's bench check (158 s together on the loaded
build machine) and in the four-state simulator. The mutants of section 5.1
were checked by hand in a Verilator build of a copy of the RTL that takes each
change at its instance, with the RTL assertions removed as the mutant check
removes them. The results are given in the following table. The sign-off
command's mutant check in the CI run of commit c6d1c3f then caught 27 of 30
and 18 of 20 (survivors 4, 6 and 25, and controls 91 and 95), and its
coverage check read 100% of lines and 99.7% of branches.

======  ==================================  ====================================
Number  Run                                 Result
======  ==================================  ====================================
none    ``test=samebin``, ``test=flush``    pass
2       ``test=samebin``                    pair 3 bins 11, 13 and 17 wrong
5       ``test=samebin``                    pair 2 bins 11, 13 and 15 low
24      ``test=flush``                      pair 0 bins 25, 255, 505 and 510 one
                                            high
103     ``test=flush``                      pair 2 bin 27 one low
91      all twelve runs, first version      pass
95      all twelve runs, first version      pass
======  ==================================  ====================================

The first version of the cases lacked the patterns of distinct bins and the
reads of bins 27 and 28. Mutants 91 and 95 were not rerun with them.
Mutant 2 failed ``test=samebin`` only through the queue assertion of the RTL
until the two patterns of distinct bins were added. The sign-off command's
mutant check, coverage, the other start states and the gate-level runs were
not rerun with these cases.

The ring cases of section 5.1 came after that. ``test=ring`` was first run by
hand in a Verilator build of a copy of the RTL that takes one change at engine
3 alone, with the RTL assertions removed. The last change is no drawn mutant.
It leaves the mirror's high word unloaded after a write that waited, which
``ring_write_at_full`` must catch. The results are given in the following
table.

==================================================  ====================================
Change                                              Result of ``test=ring``
==================================================  ====================================
none                                                pass
mutant 91                                           pair 3 bin 4 at 2 where the model
                                                    expects 0
mutant 95                                           pass
mirror high word not loaded after a write that      pair 3 bins 6, 14 and 510 at 0
waited                                              where the model expects 1
==================================================  ====================================

A probe in that copy showed the stop of ``ring_write_at_full`` waiting three
cycles at a full ring of engine 3 with the head at 129, and the mutant loading
it into the mirror two cycles before the write. A property check of the engine
alone, with free inputs and free SRAM data, proved that every mirror slot that
uses the high half reads the same word with and without mutant 95. That
check was a one-off run and is not kept in the repository. With both
cases, all twelve runs pass in the sign-off command's bench check (176 s
together on the loaded build machine, where ``test=ring`` simulates 7.97 ms in
place of 7.34 ms), and coverage reads 100% of lines and 99.7% of branches. The
mutant figures are those of section 5.1. The four-state simulator, the other
start states and the gate-level runs were not rerun with these cases.

7 Checks of the final layout
============================

Beside the sign-off command, the project's own checks judge the targets that
the command does not measure. ``make signoff`` runs them after the command,
and ``make check_faults_final`` runs each on a bad input, on which each was
seen to fail. They are given in the following table.

=====================  ===============================================  ===============================
Check                  Judges                                           Bad input
=====================  ===============================================  ===============================
scan-sim-final         every chain of the final netlist shifts its      a scan link tied low
                       full length with no unknown bit
xcheck                 no control output unknown after reset, in the    an output left undriven
                       four-state simulator, on the RTL
xcheck-final           the same bench on the final netlist with the     the status[0] pad's core pin
                       cell models                                      left open
check_utilization      square core, cells and macros within 53% +/- 1   a core widened by one row
check_insertion        clk_core at every register and SRAM clock pin    a clock net 1,000 times as
                       within 3.5 ns at the slow corner, per gate       resistive
check_current_density  every supply wire, via and pad connection of     one segment scaled, one
                       the grid report at 1.25 times the burst power    outside the grid
                       under 70% of the LEF limit
check_idle_power       idle standard-cell power at most 15% of full     engine 0's clock gate held
                       load, from netlist simulation and extracted      open; for the 5.0 targets the
                       parasitics at the typical corner, and from 5.0   4.0 layout, run once outside
                       the power targets against 4.0                    make (both full-load targets
                                                                        missed)
clock_report           every SRAM clock offset at or above the plan at  a plan raised by 1 ns
                       each corner
check_hold_cells       at most 100 hold cells at SRAM inputs and 350    the hold-cell counts of 2.1
                       in all
check_antenna_margin   worst antenna ratio of the routed database at    a ratio raised to 195 of 200
                       most 90% of its limit
check_spares           every cluster whole, free spares tied with       one cluster taken out, from
                       outputs open, every row within 150 um, from      3.1 the cells taken left off
                       3.1 every spare with a new connection on the     the list, from 4.0 a spare
                       list of cells taken, from 4.0 every free spare   flop moved from its leaf and
                       flop clocked by a leaf of its own within 30 um,  one with its clock tied, and
                       and from 5.0 that leaf tied low                  from 5.0 a free spare flop
                                                                        with a running clock
=====================  ===============================================  ===============================

The constraints do not limit the slew on clock paths, so there is no own
clock-slew check. The chip is flat, so there is no timing across levels.
Coverage has run in CI since the RTL freeze. In releases 2.1 and 3.1 every
check of this table reads the ECO layout, and ``xcheck`` the patched RTL.

8 Release 2.1
=============

The testbench and model of release 2.1 are patches on those of 2.0
(``eco/testbench.patch``, ``eco/model.patch``), applied with the RTL patch to
a copy. The model gives ``status[0]`` as RUN or DRAIN and the ID as
0x58434802, so every pin check and ID read of the 2.0 bench follows the new
values. The new cases are given in the following table.

=========================  ============  =================================================
Case                       Run           Checks
=========================  ============  =================================================
``idle_stop``              ``access``    ID while running, the pin falls within 150 ns
                                         of a stop with idle engines, STATUS and ID after
``drain_stop``             ``access``    all four engines queued, DRAIN and the pin high
                                         through the drain, the pin falls 7.84 us after
                                         the stop, then every pair's histogram reads
                                         complete at once
``drain_datapath_reset``   ``resets``    RESET_DP during a drain, the pin falls within
                                         150 ns, ID read while the reset's clear runs
``drain_chip_reset``       ``resets``    ``rst_n`` 400 ns into a drain, pins low, then
                                         NO_RESPONSE, ID and STATUS
``reset_frame_id``         ``resets``    an ID read whose frame ends during ``rst_n`` is
                                         not executed
``port_reset_id``          ``resets``    ID, STATUS and pins with each port in reset
=========================  ============  =================================================

On the RTL of 2.0 with the new model and bench, the ID reads failed
(0x58434801 for 0x58434802), the drain case read BUSY once the pin fell, and
both reset cases saw the pin fall about 45 ns after the stop.

The first version of these cases also required the pin to stay low after the
drain, and failed on the patched RTL in ``access`` and ``resets``. STATUS.DRAIN
is set for two or three core cycles after each histogram access while stopped
and at the end of each clear, while the banks' busy flags run out, and the pin
shows these cycles. STATUS itself never shows them, because no STATUS read can
fall in them. Removing the pulses needs a register that follows a stop until
the drain ends, and release 2.1 may add no register, so the pulses are kept and
stated in the interface specification, section 3.2. The cases now allow rises
of at most three core cycles after the drain and fail on a longer one. On a
copy whose pin was also held high through the histogram clear, ``resets``
failed with a rise of 1,942.5 ns after the datapath reset's drain. The
patched bench counted 12 such rises in ``access`` (15 ns at most) and 3 and 1
in ``resets`` (22.5 ns at most), and all twelve runs passed in the sign-off
command's bench check (158 s together). The stricter property, a pin that
stays low after the drain in every case, is a listed miss of release 2.1.


In release 3.0 the bench and model of 2.1 are locked, and the pulses stay a
listed miss. Release 3.1 registers the pin and closes the miss (section 10).

9 Property checks of the surviving mutants
==========================================

``make formal_mutants`` settles the survivors of section 5.2 by proof. Each
check holds the unmodified unit and its mutant side by side on the same
inputs, and asserts in every step that all outputs of the unit agree, which
is stronger than agreement at the pins. Each mutation is a patch in
``tests/cases/`` applied to a copy of the RTL. Invariants that tie the two
copies' registers together are proved with the property by k-induction in
SBY with Z3 (smtbmc), and no Yices run counts. A cover run after each proof
must reach a state in which the mutated register differs, so that no proof is
vacuous.

The engine check leaves every input free in every cycle, including the
configuration, the flush request and the ring read data, so no configuration
is assumed to hold while running. It compares a bin address only while its
queue is not empty, because the bank takes ``inc_addr`` only with
``inc_valid``. The proof of mutant 91 also proves that the queue count is at
most 8 and matches the pointers, that ``even_committed`` is at most 12 and is
12 only with slot A valid, and that no bin is due while the queue holds 8.

The SRAM of a bank is modelled without contents, as one free word that both
copies read, and the checks compare the SRAM pins, so the proof holds for any
memory contents. The clock gate is a latch model of the kit cell's function.
The bank check takes two facts from the core as assumptions. The datapath
reset rises on a core clock edge, because ``dp_rst_n`` is a register of
``xch_regs``, and the engine clock gate is open while that reset is low,
because ``engine_gate_enable`` in ``xch_core`` contains ``~dp_rst_n``. No
minimum reset length is assumed in any check. The results of a run on the
release 5.0 RTL, two checks at a time, are given in the following table.

==========================  ==============  ==================  ==========  ===========================  =======
Check                       Unit            Engine              Bound       Result                       Time
==========================  ==============  ==================  ==========  ===========================  =======
mutant 98                   engine          z3, k-induction     unbounded   proved, cover reached        29 s
mutant 91                   engine          z3, k-induction     unbounded   proved, cover reached        9 s
mutant 4                    register file   z3, k-induction     unbounded   proved, cover reached        3 s
mutant 28                   bank            z3, k-induction     unbounded   proved, cover reached        2 s
mutant 28, reset released   bank            z3, BMC             12 steps    fails at step 7, as it must  0 s
between clock edges
mutant 28, gate closed in   bank            z3, BMC             12 steps    fails at step 5, as it must  1 s
reset
==========================  ==============  ==================  ==========  ===========================  =======

The whole run took 29 s. The script exits 1 when a check misses its expected
result, and this was seen on three bad inputs. The patch of mutant 92 (the
low-entry wrap compare inverted, which ``test=ring`` catches) in place of
mutant 91's or mutant 98's patch leaves the induction unproved. With the queue
room raised to 12 in both copies, the proof of mutant 91 fails on the bound of
``even_committed``. A row that expected a failure from the bank search with
the datapath reset released on clock edges, which finds no difference, failed
the run.

The models have no delays, the engine and register checks see the reset only
at clock edges, and scan mode is not covered.

10 Release 3.1
==============

The testbench, model and constraints of release 3.1 are patches on the locked
ones of 3.0 (``eco/testbench.patch``, ``eco/model.patch`` and
``eco/constraints.patch``), applied with the RTL patch to a copy. The model
gives the ID as 0x58434803, ends a drain at a datapath reset, and shows each
status pin one core cycle behind its condition (``STATUS_PIN_DELAY``). Every
check of the 3.0 bench is kept, except the bound on DRAIN pulses, which the
strict check of section 10.2 replaces.

10.1 Checks in every run
------------------------

The bench counts core cycles from the first rising edge of ``clk_core`` and
samples the pins on each falling edge. For a frame whose ``spi_cs_n`` rises
clear of a core clock edge, a read takes its register's value in the third
core cycle after the one of the rise, and a write takes effect from the
sixth. These counts are the command timing of the design, held in the bench
as ``READ_CYCLE`` and ``WRITE_CYCLE``, and a rise on a core clock edge
allows one cycle either way. The checks given in the following table run
through every run, from the first chip reset on.

========================  ====================================================================
Check                     Fails when
========================  ====================================================================
pin edges                 a pin changes other than on a rising ``clk_core`` edge or as
                          ``rst_n`` falls, or is high in a core cycle of the chip reset
``status[0]`` rise        the pin rises in a cycle other than the one after a start takes
                          effect, or a start from the stopped state does not raise it there
``status[1]`` fall        the pin falls in a cycle other than the one after an ERRORS write
                          takes effect, outside the chip reset
STATUS read               the pins in the cycle after the one that a STATUS read returned
                          differ from its ERROR bit and its RUN or DRAIN
========================  ====================================================================

10.2 Cases
----------

The cases that release 3.1 adds or changes are given in the following
table. The other cases of release 2.1 (section 8) stay, and with them the ID
is read in every state.

========================  ============  ====================================================
Case                      Run           Checks
========================  ============  ====================================================
``idle_stop``             ``access``    a start and a stop with idle engines, each in a
                                        frame that ends in a chosen core cycle, and
                                        ``status[0]`` at its exact edge
``drain_stop``            ``access``    ``status[0]`` high through a stop with work queued
                                        in every engine, then low in every core cycle
``stopped_accesses``      ``access``    writes and reads of two bins of every pair, a
                                        histogram clear, reads of the bins again and a
                                        counter clear, all while stopped, with
                                        ``status[0]`` low in every core cycle, then ID and
                                        STATUS
``drain_end_sweep``       ``access``    one drain with every engine queued, repeated six
                                        times with a STATUS read in another core cycle
                                        around its end. Each repeat must end the same
                                        number of cycles after its stop, and the reads
                                        must meet the last cycle of the drain and the one
                                        after it.
``drain_datapath_reset``  ``resets``    RESET_DP during a drain, ``status[0]`` falling in
                                        the cycle after the reset asserts
``drain_chip_reset``      ``resets``    ``rst_n`` during a drain, both pins low through it
``error_sweep``           ``resets``    a framing error repeated four times, each met by a
                                        STATUS read in another core cycle around the rise
                                        of ERROR, ``status[1]`` rising at the same delay
                                        each time, an ID read with ERRORS set, and the
                                        ERRORS clear with ``status[1]`` at its exact edge
========================  ============  ====================================================

The bench of 2.1 and 3.0 allowed rises of ``status[0]`` of at most three
core cycles after a drain. From release 3.1, once the pin has fallen after a
stop, every core cycle in which it is high fails the case. That closes the
listed miss of section 8.

10.3 Runs
---------

``make ci`` applies the patches, synthesizes the copy and runs the sign-off
command's design and bench checks on it, and the early run on its netlist.
``make signoff`` runs the sign-off command on the ECO configuration, with its
bench, coverage and mutant checks on the patched RTL and its gate-level runs
on the ECO layout. The results are given in the following table.

==================================  =============================================================
Run                                 Result
==================================  =============================================================
Bench check, patched RTL            12 runs passed in 165 s (recording run of the ECO
                                    configuration)
Drain sweep                         ``status[0]`` fell 1,047 core cycles after the stop in each
                                    of the seven repeats
3.1 bench and model on the RTL of   all 12 runs fail; the first fault in each is the DRAIN
3.0 (pin as RUN or DRAIN)           pulse at the end of the clear after the chip reset
                                    ("status[0] rose in core cycle 285, before any start")
Mutants, patched RTL                27 of 30 caught, 19 of 20 in control logic; survivors 4,
                                    6, 25 and 95, as on 3.0
Coverage, patched RTL               100% of lines (880), 99.7% of branches (397 of 398)
Four-state outputs                  no control output unknown after reset, on the patched RTL
                                    and on the final netlist
==================================  =============================================================

11 Bench of the 150 MHz grade
=============================

The locked bench runs the port clocks at 10 ns whatever the core period, so
the 150 MHz grade's port FIFOs are checked at their own clocks by a bench of
their own, ``tests/fast_grade_tb.sv``. It stands beside the locked bench and
uses the same reference model. Both ports send events back to back, one
event in three beats, with forwarded clocks of 8.889 ns into a core clock of
6.667 ns, so the merge runs at its full rate of one event every two cycles.

The traffic has three sections. In the first 1,000 slots pairs 0 and 2 see
four stops in each start's window, every delay in the even bank, and the
timestamps wrap through 2^32. The next 1,000 slots load pairs 1 and 3 the
same way, and the last 1,500 slots mix random channels and offsets with
about one event in 32 flagged. Pairs 0 and 1 take channel 0 as start and 4
as stop, pairs 2 and 3 channel 5 and 1, with different offsets and widths.
Same-slot pairs of both ports at delays of 0 to 15 units show the merge
order in the histograms in both directions.

After the traffic the bench reads every counter and all 2,048 bins over SPI
and compares them with the model. It also requires that no event was
dropped, no ring overflowed, ``ERRORS`` is clear, ``EVENTS`` equals the
events sent and every pair's histogram holds counts. The port clocks stop
during the readout to keep the run short. The results are given in the
following table.

================================  ============================================================
Run                               Result
================================  ============================================================
``make bench_fast_grade``         7,000 events sent and taken, 0 dropped, 0 of 2,048 bins
                                  differ, 499.95 events per 1,000 core cycles; 19 s
``make check_faults_fast_grade``  with the core at 7.5 ns the ports drop 97 and 105 events,
                                  74 bins differ and the bench fails, as it must
================================  ============================================================

The bench does not cover resets, framing errors, saturation, the flush, a
silent port or more than four stops per window, which the locked bench runs
at its own clocks, and it runs on the RTL only. Order is seen only through
the histograms, so a reorder of events that never share a window would pass.
CI runs ``make bench_fast_grade``.
