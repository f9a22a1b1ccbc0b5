.. ============================================================================
.. placed_trial.rst: first placement of the three-pair trial netlist
.. ============================================================================

====================================
Placed trial netlist, three pairs
====================================

1 Run
=====

``make ci-flow`` took the three-pair RTL through synthesis, floorplan, scan
swap, grid, global placement, scan stitching, repair and detailed placement,
and reported timing at the slow corner with ideal clocks, placement
parasitics, 5% derates and the uncertainties of the constraints. The whole
flow ran in about 30 s on 8 threads. The figures below come from the reports
of that run.

2 Results
=========

The floorplan and placement figures are given in the following table.

==============================  ==================================
Item                            Value
==============================  ==================================
Core, die                       1,784.16 um, 2,571 um square
Netlist cells (counted)         36,256
Scan flops, chains              7,692 in four chains of 1,923
Design area after placement     1,548,486 um2, 49% of the core
Clock gates on the core root    5 (three engines, merge, registers)
==============================  ==================================

The timing is given in the following table.

======  ======  ======  ==========  =========
Mode    Check   Corner  Worst (ns)  Total (ns)
======  ======  ======  ==========  =========
func    setup   slow    +0.68       0
shift   setup   slow    +5.54       0
func    hold    slow    -0.68       -164.8
func    hold    fast    -0.28       -65.3
======  ======  ======  ==========  =========

The worst functional setup end is a reset recovery check from ``rst_n``
(+1.23 ns). The worst SRAM read to its register has +1.09 ns, and the
histogram forwarding loop from ``s4_addr`` to ``s4_data`` has +1.25 ns.

Every failing hold end is an SRAM input pin, as the review finding on SRAM
hold expects: 40 of the 52 driven pins of each bank and 70 to 75 of the 137
of each ring fail at the fast corner by up to 0.28 ns, and up to 0.68 ns at
the slow corner. Hold repair is left to the clock-tree stage, where the real
clock arrivals are known.

3 Decisions
===========

- ``spi_miso`` missed the shift-mode output strobe by 13.0 ns because its flop
  launches on the falling edge. The pin is now held low in test mode, and
  shift setup went to +5.54 ns.
- The engine's control paths were shortened in the RTL before this run
  (synthesis estimate from -2.72 ns to -1.11 ns), and placement repair closed
  the rest.
- Without placement guides the placer pulled port B's receiver and the SPI
  logic to the core centre. Guides now keep each unit next to its pads or
  macros, and 99 to 100% of each unit's registers sit in their box.

4 Not run
=========

Clock trees, hold repair, routing, extraction and the sign-off run have not
been made on this netlist.
