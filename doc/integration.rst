.. ============================================================================
.. integration.rst: pads, supply, clocks, test and hand-off views
.. ============================================================================

==============================
Sargasso-XCH integration notes
==============================

1 Design
========

Sargasso-XCH is an eight-channel time-correlation histogram processor on IHP
SG13G2, in two speed grades with the core clock at 133.3 or 150 MHz (section
1.4), at the power of release 5.0 (section 1.5). It is delivered as one flat
die, sealed and filled, with a ring of 64 pads and 64 bond pads. Inside the
ring are four pair engines with twelve SRAMs in a stack of three in each
corner of the core, the two event ports, the merge and the SPI register
interface. At the synthesis of release 5.0 the netlist counts 33,588 cells
(registers and logic), of which 9,390 are registers. Of these, 8,579 are
clocked through one of 305 register clock gates, which sit below 14 gates on
the clock root, and 74 clusters of spare cells stand over the standard-cell
rows. The die connects to its package
only through its bond pads. Functions, registers and access outcomes are
defined in the Sargasso-XCH interface specification, and the floorplan, grid
and clocking in the Sargasso-XCH design specification.

1.1 Runs
--------

Each measured figure in these notes names the run that it comes from. The
runs are listed in the following table. Each sign-off run records the SHA-256
sums of its DEF and GDS.

==================  ===========================================================  ====================================
Run                 Content                                                      Record
==================  ===========================================================  ====================================
recorded            ``signoff run --record`` on the size, routing, power, grid,  Release 3.0, section 1
                    timing and exception checks of the 3.0 layout
sign-off            whole sign-off command on the final layout of the release    Release 3.0
                    3.0 run, with the release bars
project checks      the project's checks of the same layout, run after the       Release 3.0
                    sign-off run on its parasitics and grid currents
sign-off 3.1        whole sign-off command with the release bars on both         Release 3.1, section 6
                    configurations of the release 3.1 run, the 3.0 layout and
                    the ECO layout
project checks 3.1  the project's checks of the ECO layout of that run           Release 3.1, section 6
sign-off 4.0        whole sign-off command with the release bars on the 4.0      Release 4.0, section 6
                    layout of the release 4.0 run, in the configuration of the
                    133.3 MHz grade and in that of the 150 MHz grade
project checks 4.0  the project's checks of the same layout, run after both      Release 4.0, section 6
                    sign-off runs on their parasitics and grid currents
sign-off 5.0        whole sign-off command with the release bars on the 5.0      Release 5.0, section 10
                    layout of the release 5.0 run, in the configuration of the
                    133.3 MHz grade and in that of the 150 MHz grade
project checks 5.0  the project's checks of the same layout, run after both      Release 5.0, section 10
                    sign-off runs on their parasitics and grid currents
==================  ===========================================================  ====================================

The figures of sections 3, 5.3 and 7.1 are those of the 5.0 layout, from the
sign-off 5.0 and project checks 5.0 runs. Sections 1.2 to 1.5 give the
figures of the earlier releases.

A figure that includes SRAM current is marked as an estimate. The SRAMs
enter the power and grid analyses through their Liberty power tables at the
typical corner and through the supply pins of their LEF abstracts, so
neither their internal supply network nor their current at other corners is
analysed.

1.2 Release 3.0
---------------

Release 3.0 has the function, pins, pad ring, die and core outline and ID
(0x58434802) of release 2.1, rebuilt from the RTL, in which the function of
2.1 now stands. The integrator sees the changes below.

- The netlists, the LEF abstract, the parasitics and the timing models are
  new views of a new layout. The abstract has the same 46 pins in the same
  places.
- The twelve SRAM clock pins are clocked about 0.9 ns (slow corner) before
  the registers of their engine, which takes out most hold cells and gives
  the SRAM read paths that much more setup slack. The clock insertion delay
  at the pins of the registers grows from 2.25 to 2.49 ns at the slow corner.
- The layout holds 74 clusters of spare cells, every standard-cell row
  within 150 um of one, so that the next functional change can be made in
  the metal layers alone. ``sargasso_xch_spares.txt`` lists them
  (section 6.1).
- ``status[0]`` keeps the behaviour of 2.1, with the DRAIN pulses of up to
  three core cycles. In release 3.0 both status pins must be synchronized
  and filtered by the reader.

The figures of release 2.1 and release 3.0 are given in the following
table, each from the release run of its release.

=====================================  ==============  ==============
Figure                                 Release 2.1     Release 3.0
=====================================  ==============  ==============
Setup, func, slow corner               +0.647 ns       +0.913 ns
Hold, worst (fast corner)              +0.043 ns       +0.048 ns
Setup, shift and capture, slow corner  +1.983 ns       +3.139 ns
Insertion delay, slow corner           2.251 ns        2.492 ns
Sign-off power in the burst            126.8 mW        126.7 mW
Static IR drop at peak (estimate)      0.32%           0.33%
Current density                        52.98%          53.04%
Idle, full load (standard cells)       1.58, 25.00 mW  1.57, 25.02 mW
Standard-cell area                     954,763 um2     953,601 um2
Hold cells (at SRAM inputs)            1,237 (1,038)   128 (8)
Spare and tie cells                    --              592 and 222
=====================================  ==============  ==============

1.3 Release 3.1
---------------

Release 3.1 is a metal-only ECO on the routed layout of release 3.0, made
with its spare cells alone. The integrator sees the changes below.

- ``status[0]`` is high while the acquisition runs, and after a stop until
  the drain of that acquisition ends. Histogram reads, writes and clears
  while stopped no longer raise it, so the pulses of 3.0 are gone.
  ``status[1]`` keeps its meaning.
- Both status pins are driven by registers on ``clk_core`` and follow their
  STATUS conditions one core cycle later (interface specification, section
  2). They change only on a core clock edge, so no decode glitch reaches a
  pad, and they are low during ``rst_n``.
- The ID register reads 0x58434803.
- The pins, pin order, pad ring, die and core outline and the LEF abstract
  are those of 3.0. The timing views change only in that the status pins
  are now launched by core-clock registers.
- The two status registers are spare flops on no scan chain, and the chains
  and their shift cycles are those of 3.0. The spare list leaves out the
  four spare cells taken, and 588 spare gates and flops stay free (section
  6.1).

The figures of release 3.0 and release 3.1 are given in the following
table, each from the release run of its release.

=====================================  ==============  =======================================================
Figure                                 Release 3.0     Release 3.1
=====================================  ==============  =======================================================
ID                                     0x58434802      0x58434803
Setup, func, slow corner               +0.913 ns       +0.924 ns
Hold, worst (fast corner)              +0.048 ns       +0.048 ns
Setup, shift and capture, slow corner  +3.139 ns       +4.297 ns
Insertion delay, slow corner           2.492 ns        2.492 ns
Sign-off power in the burst            126.7 mW        126.7 mW
Static IR drop at peak (estimate)      0.33%           0.33%
Current density                        53.04%          53.07%
Idle, full load (standard cells)       1.57, 25.02 mW  1.59, 25.04 mW
Standard-cell area                     953,601 um2     953,601 um2
Registers, scan flops                  9,388, 9,388    9,390, 9,388
Hold cells (at SRAM inputs)            128 (8)         128 (8)
Spare gates and flops free             592             588
Cells added, removed, moved, resized   --              0, 0, 0, 0
Nets rerouted                          --              19
=====================================  ==============  =======================================================

1.4 Release 4.0
---------------

Release 4.0 is the function of release 3.1, re-spun from its RTL in the
same outline so that one layout serves two speed grades. The 133.3 MHz
grade is that of the earlier releases. In the 150 MHz grade ``clk_core``
runs at 150 MHz and both forwarded port clocks at 112.5 MHz, which carry
37.5 M events/s per port and 75 M events/s merged. The core clock is four
times each port's event rate in both grades, so every count of core or port
cycles in the interface specification holds for both. The integrator sees
the changes below.

- The pins, pin order, pad ring, die and core outline are those of 3.1, and
  the LEF abstract has the same 46 pins in the same places. The netlists,
  the parasitics and the timing views are new views of a new layout.
- The function, the registers, the ID (0x58434803) and the behaviour of
  both status pins are those of 3.1.
- The port inputs change 1.0 to 4.5 ns after the rising edge of their
  forwarded clock in both grades, because the front-end's output timing
  does not scale with its clock. The control pins keep their 40 ns input
  and output delay on the 10 MHz ``spi_sclk``, and scan shift runs at
  25 MHz in both grades (sections 4.1 and 5.3).
- The hand-off writes, for each grade, a Liberty timing model at each
  corner and the SDC of each mode, with that grade's clock periods and
  crossing bounds (section 6.1). A chip must take the views of the grade at
  which it runs the block. Shift and capture are timed alike in both
  grades.
- Both status registers are ordinary registers on the free core clock and
  stand on a scan chain, so the chains hold every register, 9,390 scan
  flops in all (section 5.2), two more than in release 3.1.
- The spare clusters are placed anew. Every spare flop has a clock leaf of
  its own below a clock gate of the spares (``clock_gate_spares``), whose
  enable is tied low, so the spares draw no clock power. A metal-only change
  that takes a spare flop opens that gate by tying its enable high
  (Sargasso-XCH design review, I1). The hand-off lists the spare cells as
  before (section 6.1).

The figures of release 3.1 and of release 4.0 in each grade are given in
the following table, those of 3.1 from its release run and those of 4.0
from the sign-off 4.0 and project checks 4.0 runs.

=====================================  ==============  ===============  ===============
Figure                                 Release 3.1     4.0, 133.3 MHz   4.0, 150 MHz
=====================================  ==============  ===============  ===============
Core clock period                      7.5 ns          7.5 ns           6.667 ns
Setup, func, slow corner               +0.924 ns       +1.516 ns        +0.683 ns
Hold, worst (fast corner)              +0.048 ns       +0.052 ns        +0.052 ns
Setup, shift and capture, slow corner  +4.297 ns       +4.593 ns        +4.593 ns
Insertion delay, slow corner           2.492 ns        2.502 ns         2.502 ns
Sign-off power in the burst            126.7 mW        126.9 mW         126.9 mW
Static IR drop at peak (estimate)      0.33%           0.32%            0.32%
Current density                        53.07%          57.61%           64.82%
Idle, full load (standard cells)       1.59, 25.04 mW  1.76, 25.29 mW   same check
Standard-cell area                     953,601 um2     964,753 um2      964,753 um2
Registers, scan flops                  9,390, 9,388    9,390, 9,390     9,390, 9,390
Hold cells (at SRAM inputs)            128 (8)         105 (5)          105 (5)
Spare gates and flops free             588             592              592
=====================================  ==============  ===============  ===============

The power, idle and grid figures of both grades come from the workload run
at the bench's clocks (133.3 and 100 MHz), where the bench's per-cycle
figures hold. The sign-off configuration of the 150 MHz grade times the
layout in a mode of its own at those clocks (``bench``) for its power and
grid checks, since the sign-off command takes the workload at the core
period of the mode that it judges. The IR-drop limit at that peak is 1.6% in
the 133.3 MHz grade and 1.42% in the 150 MHz grade, because the peak of the
150 MHz grade is at most 1.125 times the bench's, and the current-density
check of the 150 MHz grade scales the peak run's currents by 1.25 x 1.125.

1.5 Release 5.0
---------------

Release 5.0 is the function of release 4.0 with its power lowered, re-spun
from RTL in the same outline, and is signed off in both grades of 4.0. The
integrator sees the changes below.

- The pins, pin order, pad ring, die and core outline, the function, the
  registers, the ID (0x58434803) and both grades are those of 4.0. The
  netlists, the parasitics and the timing views are new views of a new
  layout.
- More register words have a clock gate of their own, and an idle engine
  takes the clock only for events of its own channels or while its ring
  holds stops. Nothing of this is seen at a pin: every latency and every
  count of the interface specification holds.
- Standard-cell power at full load falls by 44%, and the idle and peak
  power fall too (section 3.2).
- The spare flops keep their own clock leaves, now with the leaf input tied
  low in the cluster. A metal-only change that takes a spare flop moves its
  leaf's input to the nearest tap of the clock that it needs, which starts
  that flop alone, and ``flow/eco_spares.tcl`` writes the connection. There
  is no clock gate of the spares any more.

The figures of release 4.0 and of release 5.0 in each grade are given in
the following table, those of 4.0 from the sign-off 4.0 and project checks
4.0 runs and those of 5.0 from the sign-off 5.0 and project checks 5.0 runs.
Power is taken at the bench's clocks in both grades (section 3.2).

=====================================  ==============  ===============  ===============
Figure                                 4.0 (both)      5.0, 133.3 MHz   5.0, 150 MHz
=====================================  ==============  ===============  ===============
Setup, func, slow corner               +1.516 ns,      +1.575 ns        +0.742 ns
                                       +0.683 ns
Hold, worst (fast corner)              +0.052 ns       +0.042 ns        +0.042 ns
Setup, shift and capture, slow corner  +4.593 ns       +4.633 ns        +4.633 ns
Insertion delay, slow corner           2.502 ns        2.707 ns         2.707 ns
Idle, full load (standard cells)       1.760,          1.714,           same check
                                       25.294 mW       14.302 mW
Full load with SRAMs                   28.569 mW       17.431 mW        same check
Burst (standard cells, with SRAMs)     35.823,         31.914,          same check
                                       114.319 mW      110.409 mW
Sign-off power in the burst            126.9 mW        120.3 mW         120.3 mW
Static IR drop at peak (estimate)      0.32%           0.30%            0.30%
Current density                        57.61%,         45.31%           50.98%
                                       64.82%
Standard-cell area                     964,753 um2     967,190 um2      967,190 um2
Hold cells (at SRAM inputs)            105 (5)         221 (14)         221 (14)
=====================================  ==============  ===============  ===============

2 Die and pad ring
==================

2.1 Die
-------

The die is square and holds, from the edge inward, the seal ring, the bond
pads, the pad cells and the core. Its dimensions are given in the following
table. Positions are measured from the die edge.

=========================  =====================================================
Item                       Size and position (um)
=========================  =====================================================
Die                        2,692 x 2,692 (7,246,864 um2)
Seal ring with spacing     outer 70 of each edge
Bond pads                  70 x 70, from 70 to 140, centres at 105
Pad cells                  80 wide, 180 deep, from 140 to 320
Corner cells               180 x 180
Core                       1,905.12 x 1,905.12, from 393.12 at the south and west
=========================  =====================================================

2.2 Pad order
-------------

Each side holds 16 pads at a pitch of 125 um. Slot 1 is at the south end of
the west and east sides and at the west end of the north and south sides.
The bond pad of slot n has its centre 405 + 125 x (n - 1) um from that end's
die edge. The pads of each slot are given in the following table.

====  ===================  ===================  =============  ===============
Slot  West                 East                 North          South
====  ===================  ===================  =============  ===============
1     ``porta_data[0]``    ``portb_data[0]``    IOVDD          IOVDD
2     ``porta_data[1]``    ``portb_data[1]``    IOVSS          IOVSS
3     ``porta_data[2]``    ``portb_data[2]``    VDD            ``scan_out[0]``
4     ``porta_data[3]``    ``portb_data[3]``    VSS            VDD
5     ``porta_data[4]``    ``portb_data[4]``    ``rst_n``      VSS
6     ``porta_data[5]``    ``portb_data[5]``    ``spi_cs_n``   ``scan_out[1]``
7     ``porta_frame``      ``portb_frame``      ``spi_sclk``   ``status[0]``
8     VSS                  VSS                  IOVSS          ``scan_en``
9     ``porta_clk``        ``portb_clk``        ``clk_core``   ``test_mode``
10    VDD                  VDD                  IOVDD          ``status[1]``
11    ``porta_data[6]``    ``portb_data[6]``    ``spi_mosi``   ``scan_out[2]``
12    ``porta_data[7]``    ``portb_data[7]``    ``spi_miso``   VSS
13    ``porta_data[8]``    ``portb_data[8]``    VDD            VDD
14    ``porta_data[9]``    ``portb_data[9]``    VSS            ``scan_out[3]``
15    ``porta_data[10]``   ``portb_data[10]``   IOVSS          IOVSS
16    ``porta_data[11]``   ``portb_data[11]``   IOVDD          IOVDD
====  ===================  ===================  =============  ===============

The pad instance of a signal is ``u_pad_`` and the signal name with the index
after an underscore (``u_pad_porta_data_0``). Its bond pad is ``IO_BOND_``
and the pad name. The supply pads are ``u_pad_vdd_*``, ``u_pad_vss_*``,
``u_pad_iovdd_*`` and ``u_pad_iovss_*``, numbered from slot 1 on each side.

2.3 Pad kinds
-------------

Every pad is a cell of the IHP SG13G2 I/O library. The kinds are given in the
following table.

=============  ============================================  =====  ===================================
Kind           Cell                                          Count  Pads
=============  ============================================  =====  ===================================
Core supply    ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``      12     VDD and VSS, 1.2 V
IO supply      ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``  10     IOVDD and IOVSS, 3.3 V
Input          ``sg13g2_IOPadIn``                            35     port, clock, reset, SPI and test
                                                                    inputs
Output         ``sg13g2_IOPadOut16mA``                       7      ``spi_miso``, ``scan_out[3:0]``,
                                                                    ``status[1:0]``
=============  ============================================  =====  ===================================

The core supply pads are one pair on the west and east sides, either side of
the port clock, and two pairs each on the north and south sides. The IO
supply pads are three pairs on the north side and two on the south side.
Timing assumes a 5 pF board load on each output and a 0.5 ns transition on
each input.

3 Supply
========

3.1 Grid entry
--------------

The core grid is fed only through the twelve VDD and VSS pads. Each joins the
core ring on TopMetal1 and TopMetal2 by a separate link, and the core ring is
not joined to the supply bus that runs through the pad cells. All twelve pads
must be bonded and supplied, because the grid figures below
take current from all of them. The IO supply pads feed only the pad ring.

3.2 Power
---------

Power at the typical corner (1.20 V, 25 C) is taken from the testbench's
workload run in three windows: idle (armed, no events), full load (the
sustained window, both ports at full rate) and peak (the bright-source
burst). In the sustained window the merge delivers 499.98 events per 1000
core cycles and loses none. In the burst all eight banks take an increment
in every cycle. The workload runs at the bench's clocks (133.3 MHz core,
100 MHz ports). The figures of release 5.0 at those clocks, from the project
checks of the release layout, are given in the following table, in mW.

=========  ====================  ========  ======  =====  =======
Window     Time in the run (ns)  Standard  SRAMs   Pads   Total
                                 cells
=========  ====================  ========  ======  =====  =======
Idle       76,351 to 86,351      1.714     0.002   0.097  1.813
Full load  108,776 to 228,781    14.302    3.129   0.094  17.525
Peak       653,191 to 683,196    31.914    78.496  0.092  110.501
=========  ====================  ========  ======  =====  =======

The 150 MHz grade does the same work in each cycle at 150 / 133.3 = 1.125
times the rate, with its ports at 112.5 MHz. Its figures below are those of
the table above with everything but leakage multiplied by 1.125. Leakage is
0.107 mW in the standard cells and 0.0015 mW in the SRAMs, and the pads have
none. The figures are given in the following table, in mW.

=========  ========  ======  =====  =======
Window     Standard  SRAMs   Pads   Total
           cells
=========  ========  ======  =====  =======
Idle       1.915     0.002   0.109  2.026
Full load  16.076    3.520   0.106  19.702
Peak       35.889    88.307  0.103  124.299
=========  ========  ======  =====  =======

Release 4.0 drew 1.760, 25.294 and 35.823 mW of standard-cell power in the
three windows at the bench's clocks, and 28.669 and 114.416 mW in all at
full load and peak. The SRAM figures come from the SRAMs' typical Liberty
tables and are estimates. The idle limit is 15% of the standard-cell power at
full load. Idle takes 12.0% of full load and 5.4% of peak, ratios of power at
the same clocks, which hold for both grades.

The sign-off command reads 120.3 mW in the burst of the same layout
(4.0: 126.9 mW). Its engine adds the Liberty group of the scan flops'
clock-pin power without a ``when`` condition on top of the conditional group
that holds, and so counts every clock edge of a scan flop twice (run record
"Idle against full load, and two power engines", sections 2 and 3). Its
standard-cell figure is therefore high, and the idle ratio is taken from the
project checks. The grid is judged at the sign-off figure, which errs on the
safe side.

3.3 Supply pad currents
-----------------------

The current of each core supply pad at 1.25 times the peak of each grade is
given in the following table. The figures of the 133.3 MHz grade are those
of the grid report of the hand-off, and those of the 150 MHz grade come from
its current-density check, which scales the same peak currents by 1.25 x
1.125. The last two columns give the busiest wire or via of the pad's
connection to the ring, against its LEF limit, where 70% is allowed. All
figures are estimates and come from the project checks 5.0 run.

================  =====  ====  =========  =========  =================  =================
Pad               Side   Slot  133.3 MHz  150 MHz    Busiest            Busiest
                               (mA)       (mA)       connection,        connection,
                                                     133.3 MHz          150 MHz
================  =====  ====  =========  =========  =================  =================
``u_pad_vdd_w0``  West   10    14.48      16.28      3.02% (TopMetal2)  3.39% (TopMetal2)
``u_pad_vdd_e0``  East   10    14.84      16.69      3.09% (TopMetal2)  3.48% (TopMetal2)
``u_pad_vdd_n0``  North  3     23.68      26.64      4.93% (TopMetal2)  5.55% (TopMetal2)
``u_pad_vdd_n1``  North  13    24.00      27.00      5.00% (TopMetal2)  5.62% (TopMetal2)
``u_pad_vdd_s0``  South  4     24.11      27.13      5.02% (TopMetal2)  5.65% (TopMetal2)
``u_pad_vdd_s1``  South  13    24.05      27.06      5.01% (TopMetal2)  5.64% (TopMetal2)
``u_pad_vss_w0``  West   8     15.18      17.08      17.49% (TopVia2)   19.67% (TopVia2)
``u_pad_vss_e0``  East   8     15.59      17.54      16.86% (TopVia2)   18.97% (TopVia2)
``u_pad_vss_n0``  North  4     24.29      27.32      5.43% (TopMetal1)  6.11% (TopMetal1)
``u_pad_vss_n1``  North  14    23.90      26.89      5.35% (TopMetal1)  6.02% (TopMetal1)
``u_pad_vss_s0``  South  5     23.74      26.70      5.31% (TopMetal1)  5.97% (TopMetal1)
``u_pad_vss_s1``  South  12    22.46      25.27      5.03% (TopMetal1)  5.65% (TopMetal1)
All VDD pads                   125.15     140.80
All VSS pads                   125.16     140.80
================  =====  ====  =========  =========  =================  =================

For comparison, the sign-off peak power of 120.32 mW (section 3.2), divided
by 1.2 V and scaled by 1.25, gives 125.3 mA per rail. Neither includes the
current of the pad cells themselves. Because that power holds the
over-count of section 3.2, about 8% of these currents is not drawn by the
cells.

3.4 IR drop and current density
-------------------------------

The static IR drop of each rail at the peak power is given in the following
table. The limit is 2% at 1.25 times the peak of the grade. A static drop is
linear in the current, so the limit at the bench's peak is 1.6% in the
133.3 MHz grade and 1.42% in the 150 MHz grade, whose peak is at most 1.125
times the bench's. The supplies are taken as ideal at the six pads of each
rail. Both sign-off configurations measured the same drop.

=====  ================  =========  ===================  =========================
Rail   Drop at peak (%)  Drop (mV)  Worst location (um)  Run
=====  ================  =========  ===================  =========================
VDD    0.282             3.39       (893.24, 1802.61)    sign-off 5.0 (estimate)
VSS    0.301             3.61       (1888.07, 1693.70)   sign-off 5.0 (estimate)
=====  ================  =========  ===================  =========================

The worst current density is given in the following table for each grade,
at 1.25 times the bench's peak in the 133.3 MHz grade and at 1.25 x 1.125
(1.40625) times it in the 150 MHz grade. The limit is 70% of the LEF's
``DCCURRENTDENSITY``. The grid report of the hand-off lists every supply
layer and via layer, each pad connection and the five worst locations of
each rail, in the 133.3 MHz grade.

==============  =========  =========  =====================  ==================  =========================
Item            133.3 MHz  150 MHz    Where                  Location (um)       Run
                (%)        (%)
==============  =========  =========  =====================  ==================  =========================
Wire            45.31      50.98      Metal1 rail, VSS       (2297.35, 1300.32)  project checks 5.0
                                                                                 (estimate)
Via             27.06      30.45      TopVia2, VDD           (2324.11, 1529.67)  project checks 5.0
                                                                                 (estimate)
Pad connection  17.49      19.67      u_pad_vss_w0, TopVia2  at the pad          project checks 5.0
                                                                                 (estimate)
==============  =========  =========  =====================  ==================  =========================

4 Clocks and resets
===================

4.1 Clocks
----------

The four functional clocks are asynchronous to each other. They are given in
the following table, with the frequency of each grade.

=============  ============  ==========  ==========  ==========================================
Clock          Pad           133.3 MHz   150 MHz     Clocks
                             grade       grade
=============  ============  ==========  ==========  ==========================================
``clk_core``   North, 9      133.3 MHz   150 MHz     merge, engines, banks, registers, FIFO
                                                     read sides
``porta_clk``  West, 9       100 MHz     112.5 MHz   port A receiver and FIFO write side
``portb_clk``  East, 9       100 MHz     112.5 MHz   port B receiver and FIFO write side
``spi_sclk``   North, 7      10 MHz      10 MHz      SPI frame register, runs only in frames
=============  ============  ==========  ==========  ==========================================

With ``test_mode`` high, a clock select at the root of each port domain and
of the SPI domain takes ``clk_core`` instead, and all flops run from the
``clk_core`` pad. ``test_mode`` must be held low in functional use.

4.2 Resets
----------

``rst_n`` is asserted asynchronously in all domains and released through a
two-stage synchronizer in each clock domain. The minimum length of each reset
is given in the following table. The soft resets are started by a write of
the COMMAND register, and their length is set by the chip.

==============  ==============================  =================================================
Reset           Clears                          Minimum length
==============  ==============================  =================================================
``rst_n``       everything                      100 ns low
RESET_A         port A receiver and FIFO        32 core cycles, then until ``porta_clk`` has
                                                released it
RESET_B         port B receiver and FIFO        as RESET_A, with ``portb_clk``
RESET_DP        merge, engines, rings, banks    16 core cycles, then the 256-cycle histogram
                                                clear (1.92 us at 133.3 MHz, 1.71 us at 150 MHz)
==============  ==============================  =================================================

100 ns of ``rst_n`` covers at least ten core cycles and ten port cycles in
either grade, and the SPI logic needs no clock to clear. The chip is brought
up in this order:

1. Supplies up, ``spi_cs_n`` high, ``rst_n`` low.
2. ``clk_core`` running and ``rst_n`` held low for at least 100 ns. The
   forwarded clocks may start later, and each port stays in reset until its
   clock runs.
3. ``rst_n`` released while ``spi_cs_n`` is high. The SPI frame register is
   cleared only between frames, so ``rst_n`` must never rise during a frame.
4. The first frame to be executed ends at least four core cycles after the
   release. The histograms read ``BUSY`` during the 256-cycle clear that
   follows each chip reset.

STATUS.RESET_A and RESET_B show when each port has left reset. In test mode
the asynchronous resets are taken from the ``rst_n`` pad directly, past the
synchronizers.

5 Test
======

5.1 Test pins
-------------

Two pins set the test state. They are given in the following table.

===============  ====================================================================
Pin              Function when high
===============  ====================================================================
``test_mode``    clock selects take ``clk_core``, asynchronous resets come from
                 ``rst_n``, ``scan_out`` pads are enabled (they are 0 while low),
                 ``spi_miso`` is held low
``scan_en``      scan flops shift and all 319 clock gates (14 on the clock root and
                 305 register gates) are held open. It has a separate buffer
                 tree from the south pad. The spare flops' leaves stay tied
                 low.
===============  ====================================================================

5.2 Chains
----------

There are four chains, balanced to within one flop, with 9,390 scan flops in
all, every register of the design. Their scan inputs share the lowest data
pads of both ports. A lockup latch sits between the rising-edge flops of two
clock domains and takes no shift cycle. The chains of the final netlist are
given in the following table.

=====  =================  ===============  =====  =======  ============
Chain  Scan input         Scan output      Flops  Lockups  Shift cycles
=====  =================  ===============  =====  =======  ============
0      ``porta_data[0]``  ``scan_out[0]``  2,348  1        2,348
1      ``porta_data[1]``  ``scan_out[1]``  2,348  2        2,347
2      ``portb_data[0]``  ``scan_out[2]``  2,347  2        2,347
3      ``portb_data[1]``  ``scan_out[3]``  2,347  1        2,347
=====  =================  ===============  =====  =======  ============

Chain 1 starts on the falling-edge flop that drives ``spi_miso``. A bit passes
it at the falling edge and reaches the next flop at the following rising
edge, so the chain shifts in one cycle fewer than it holds flops. Pattern
generation must take that cycle off. The two status registers stand on
chain 1 (``status[0]``) and chain 2 (``status[1]``). The spare cells are on
no chain. The scan shift through all four chains of the final netlist is
listed with the other checks in section 7.1.

In release 3.1 the chains held 9,388 flops, 2,347 on each chain, with the
falling-edge flop at the start of chain 2, and the two status registers were
spare flops outside the chains.

5.3 Tester timing
-----------------

Shift and capture both run from the ``clk_core`` pad with ``test_mode`` high
and ``rst_n`` held high. The tester timing is given in the following table.
Times are at the pads, from the rising clock edge.

=========================  ==================================================
Item                       Shift and capture
=========================  ==================================================
Clock                      25 MHz (40 ns) on ``clk_core``
``scan_en``                high in shift, low for the capture pulse
Inputs                     applied by 12 ns, held at least 2 ns
Outputs                    valid 12 ns after the clock, 5 pF load
=========================  ==================================================

The measured slack of release 5.0 in both modes is given in the following
table. Shift and capture have the same constraints in both grades, and both
sign-off configurations measured the same slack.

=======  ================  ===============  ============
Mode     Setup, slow (ns)  Hold, fast (ns)  Run
=======  ================  ===============  ============
shift    +4.633            +0.042           sign-off 5.0
capture  +4.633            +0.042           sign-off 5.0
=======  ================  ===============  ============

6 Hand-off views
================

6.1 Files
---------

``make handoff`` writes the views of the final layout into ``build/handoff/``
and lists each in ``manifest.txt`` with its size and SHA-256 sum. The timing
views are written for each grade, where ``<grade>`` is ``150`` or ``133``,
with that grade's clock periods and crossing bounds. The other views serve
both grades. The views are given in the following table.

========================================  ==========================================  ====================
File                                      Content                                     Corner or mode
========================================  ==========================================  ====================
``sargasso_xch.gds``                      sealed, filled layout of the whole die      --
``sargasso_xch.v``                        routed netlist without supplies             --
``sargasso_xch_pg.v``                     routed netlist with VDD, VSS, IOVDD, IOVSS  --
``sargasso_xch.lef``                      abstract of the die, 46 pins                --
``sargasso_xch_<corner>.spef``            parasitics of the routed nets               slow, typical, fast
``sargasso_xch_<grade>_<corner>.lib``     timing model of the chip in one grade       slow, typical, fast,
                                                                                      func mode
``sargasso_xch_<grade>_<mode>.sdc``       constraints of one grade written from the   func, shift, capture
                                          database, clocks propagated
``constraints/*.sdc``                     source constraints of the three modes,      func, shift, capture
                                          with the clock periods as variables
``sargasso_xch_grid.rpt``                 grid report at peak power                   typical, peak
``sargasso_xch_idle_power.rpt``           idle, full-load and peak power, ratios      typical
``sargasso_xch_spares.txt``               free spare cells: instance, cell, place,    --
                                          orientation and cluster
========================================  ==========================================  ====================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C), named ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` in the file names, so the hand-off holds three SPEF
files, six Liberty models and six SDC files. The source constraints read
the core and port clock periods from ``CORE_PERIOD_NS`` and
``PORT_PERIOD_NS`` (6.667 and 8.889 ns in the 150 MHz grade, 7.5 and 10.0 ns
in the 133.3 MHz grade). The grid report and the idle figure are those of
the workload at the bench's clocks (section 3). In release 3.1 the views
were written from the ECO layout for the 133.3 MHz design alone, with one
model per corner and one SDC per mode, and the spare list left out the four
cells that the ECO took.

6.2 What the views leave out
----------------------------

The views leave out the following.

- The netlists leave out the filler and decap cells, which have no signal
  pins. They keep the antenna diodes, the pad fillers, the corner cells and
  the bond pads.
- The abstract blocks all layers from Metal1 to TopMetal2 over the whole
  die, so nothing may be routed over it. Its pins are the 70 um edges where
  the bond pads meet the pad cells.
- The typical parasitics are extracted with the kit's nominal rules. The slow
  and fast files scale all capacitances by 1.12 and 0.88 and keep the
  nominal resistance, as the sign-off timing does.
- The timing models cover the functional mode at one corner and grade each.
  They leave out the path exceptions that end at a pin, so the maximum delay
  of ``spi_cs_n`` into its synchronizer is lost and the model shows setup and
  hold to ``clk_core`` instead. ``spi_cs_n`` must be treated as asynchronous
  to ``clk_core``.
- The models give ``status[1:0]`` a clock-to-output arc from ``clk_core``,
  which from release 3.1 is that of the two status registers. The status
  pins are level outputs, held by a 15 ns maximum delay from their
  registers with no hold check, and must be constrained that way rather
  than by an output delay.
- Shift and capture timing is given by the netlist, the parasitics and the
  SDC of each mode, not by a model.
- Both status pins are asynchronous to any board clock, and the reader
  must synchronize each. From release 3.1 each pin is driven by a register
  and changes only on a core clock edge, so it needs no filter. In releases
  2.1 and 3.0 ``status[0]`` was a decode of busy flags from across the core
  that reached its pad through gates alone, with the DRAIN pulses and
  possible glitches, and had to be filtered.

6.3 Grid report and idle figure
-------------------------------

The grid report and the idle figure are read from the reports of the
handed-off layout alone, at each call of ``make handoff``. The sign-off run
must record, for the final DEF and GDS, the same SHA-256 sums as the files
handed off. The reports of the current-density and idle-power checks must
be newer than the final DEF. A report that is missing, stale or lacks one of
its lines stops the hand-off, and ``make check_faults_handoff`` shows each
case failing.

7 Sign-off
==========

7.1 Checks run
--------------

The release run of 5.0 built the layout from a clean checkout with an empty
build folder and ran the sign-off command with the release bars in the
configuration of each grade, then the project's checks (run record Release
5.0, section 10). Its final DEF is identical to that of the recording runs of
5.0 (SHA-256 beginning 45f9a2246728c420). Both configurations gave SIGNOFF
PASS with 30 checks passed, ``sargasso_xch_150`` for the 150 MHz grade and
``sargasso_xch`` for the 133.3 MHz grade, and every project check passed.
The release runs of 3.0, 3.1 and 4.0 had given SIGNOFF PASS as well. The
results of the 5.0 layout that bear on integration are given in the
following table. Where one figure is given, both grades measured it.

==================  ==========================================================  ==================
Check               Result                                                      Run
==================  ==========================================================  ==================
Setup, func         +1.575 ns at 7.5 ns in the 133.3 MHz grade, +0.742 ns at    sign-off 5.0
                    6.667 ns in the 150 MHz grade (slow corner), both on
                    ``front[1]`` to ``slot_a_valid`` of engine 0
Hold, all modes     +0.042 ns (fast corner)                                     sign-off 5.0
Timed endpoints     69,606 in the 133.3 MHz grade, 99,074 in the 150 MHz        sign-off 5.0
                    grade, which also times its ``bench`` mode
DRC                 0 markers (591 rules and density, extra rules not run)      sign-off 5.0
LVS                 clean, 189,818 instances and 47,432 nets                    sign-off 5.0
Antenna             0 nets over the rule, worst ratio 84.8% of the limit        sign-off 5.0,
                                                                                project checks 5.0
Equivalence         every item proved (6 of 6), the layout's netlist against    sign-off 5.0
                    the synthesized netlist and against the RTL, with
                    ``scan_en`` and ``test_mode`` at 0
Insertion delay     2.707 ns (slow) from the ``clk_core`` pin, 3.5 ns allowed   project checks 5.0
Power, own check    idle 1.714, full load 14.302, burst 31.914 mW of standard   project checks 5.0
                    cells at the bench's clocks; every target of 5.0 met
Hold cells          221 (14 at SRAM inputs, 101 at port capture flops, 41 at    project checks 5.0
                    scan-data pins for shift, 65 other)
Spare cells         74 clusters, 592 spare gates and flops free, each flop on   project checks 5.0
                    a leaf of its own (at most 15.8 um away), tied low
Scan shift          4 chains, 9,390 flops, 0 errors                             project checks 5.0
Four-state outputs  no control output unknown after reset, on the RTL and on    project checks 5.0
                    the final netlist
==================  ==========================================================  ==================

7.2 Not run or open
-------------------

The following was not run or is open in release 5.0.

- LVS and DRC take the SRAMs, the pad cells, the corner and filler cells of
  the pad ring and the bond pads as black boxes and do not check inside
  them. DRC also leaves out 808 markers inside those boxes where a bond pad
  meets its pad cell, and the kit's extra DRC rules were not run, which the
  sign-off command leaves out for a design of over 10,000 cells.
- The antenna check of the sign-off run could not judge the inputs of the
  bond pads and of ``sg13g2_IOPadOut16mA``, whose LEF has no gate area. A
  stricter copy of the kit's antenna deck, in which a diode protects a gate
  only where it joins the net below the metal that is counted, ran once on
  the GDS of release 5.0 (``make check_antenna_strict``, run record Release
  5.0) with no marker in its 31 rules and a worst ratio of 169.67 of 200
  (84.8%). It is not part of ``make signoff``.
- The equivalence check compares the functional mode alone and leaves out
  ``scan_out``. Test mode is covered by the scan shift simulation, which
  shifts without a capture cycle.
- The grid analyses leave out the current of the pad cells themselves, and
  IOVDD and IOVSS, which feed no core cell or SRAM, are not analysed.
- The spare flops and the logic that a change would build around them are
  on no scan chain and are not tested by scan. The ungated core clock has
  taps near the control block alone, so only two spare clusters can take it
  within the reach of its drivers.
- The locked testbench runs its port clocks at 10 ns. The 150 MHz grade is
  run at its own clocks by a bench of its own, on the RTL, which leaves
  resets, framing errors, saturation, the flush and a silent port to the
  locked bench. The power of the 150 MHz grade in section 3.2 is scaled, not
  simulated.
- The pending list of the sign-off command holds one row
  (``idle_power_figures``), whose reason starts with ``tool:``. It records
  the over-count of section 3.2 as a fault of the command, and the
  idle-power check of the project stands in for the power figures of the
  command.
