..  ---------------------------------------------------------------------------
    checks.rst    Floorplan, four-state and scan-shift checks
    ---------------------------------------------------------------------------

==============================================
Floorplan, four-state and scan-shift checks
==============================================

1 Checks
========

Three checks of the project cover what the sign-off command does not
measure. ``tests/check_floorplan.tcl`` holds the placed layout and
``flow/settings.tcl`` to the floorplan and scan rules. It reads the
database or DEF named by ``CHECK_LAYOUT``, prints one ``PASS`` or ``FAIL``
line per rule and exits non-zero on any failure, including a layout or
section that can't be read. ``tests/xcheck_tb.sv`` runs the RTL top in
four states from unknown inputs through reset, 3 us of clocks and two SPI
frames, and ends ``XCHECK PASS`` or ``XCHECK FAIL``.
``tests/scan_shift_tb.sv`` shifts a pattern of chain length plus 8 bits
through all four chains of the placed netlist at 40 ns and ends ``SCAN PASS``
or ``SCAN FAIL``.

The rules of the floorplan check are listed in the following table.

=================  ==========================================================
Rule               Holds when
=================  ==========================================================
core_square        the core is as high as it is wide
utilization        the sizing target is 0.53, and standard cells and macros
                   (fill and decap cells aside) take at most that share of
                   the core
macro_halo         no standard cell comes within ``macro_halo`` (2 um) of an
                   SRAM
sram_stacks        3 or 4 rings are found, each with both banks of its
                   engine, in its planned corner, even bank at the core edge,
                   then odd bank, then ring
sram_orientation   the mean of each SRAM's signal pins lies at the planned
                   edge: north stacks even south, odd north, ring south,
                   and south stacks the mirror image
mouth_blockages    a partial blockage at ``mouth_density`` spans each channel
                   mouth, and the gap mouth on each side with two stacks
pad_sides          every pad of the pad order is placed on its side, and no
                   other pad exists
pad_order          each side holds its pads in the planned order
clock_pads         porta_clk and portb_clk within half a slot of the middle
                   of their port's pads, clk_core within 1.5 slots of the
                   middle of the north side
scan_chains        four chains run from the data pads of porta_data[1:0] and
                   portb_data[1:0] through SCD pins to scan_out[0..3], and
                   every scan flop is on one
scan_balance       chain lengths differ by one flop at most
scan_chain_ends    no chain ends on a synchronizer's first stage (a
                   ``stage1`` register, or a flop fed by a tie cell or by a
                   flop of another clock domain)
scan_lockups       a lockup latch on the first flop's clock sits between two
                   rising-edge flops of different domains
scan_enable        every scan flop and clock gate takes SCE from scan_en
routing_layers     the settings and the database route signals on Metal1 to
                   Metal5, and no signal wire lies above Metal5
=================  ==========================================================

2 Results on the placed design
==============================

The checks were run on the placed design, which has 9,228 scan flops in
four chains of 2,307 flops, scan outputs gated by test_mode, and a core of
1,995.84 um a side. The results are given in the following table. Wall
times are for 4 threads.

=================  ===========================  ========  ========
Check              Input                        Result    Time
=================  ===========================  ========  ========
floorplan          ``5_place.odb``              15 PASS   0.7 s
floorplan          ``5_place.def``              15 PASS   0.8 s
four-state         RTL with the kit's models    PASS      0.1 s
scan shift         ``5_place.v``                PASS      11 s
=================  ===========================  ========  ========

The placed utilization is 0.496, which agrees with the design area that
the flow reports (1,975,139 um2). The four-state run saw no unknown value
in 2,398 samples of ``status`` and ``scan_out`` and in 192 samples of
``spi_miso``, and the ID read returned 0xA0 with 0x58434801.

::

    chain 0  porta_data[0] -> scan_out[0]  flops 2307  shifts 2307  bits 2315  errors 0
    chain 1  porta_data[1] -> scan_out[1]  flops 2307  shifts 2307  bits 2315  errors 0
    chain 2  portb_data[0] -> scan_out[2]  flops 2307  shifts 2306  bits 2315  errors 0
    chain 3  portb_data[1] -> scan_out[3]  flops 2307  shifts 2307  bits 2315  errors 0
    SCAN PASS

Chain 2 starts on the falling-edge flop ``u_core.u_spi.miso``. A bit
driven after a rising edge passes it at the falling edge and reaches the
next flop at the following rising edge, so the chain shifts in 2,306
cycles while it holds 2,307 flops. The testbench takes one cycle off a
chain whose first element is ``flop_falling`` in ``scan_chains.txt``, and
pattern generation must do the same. With 2,307 cycles the chain failed
on 1,292 of 2,315 bits, which shows that the offset is checked to the
cycle.

3 Runs on bad inputs
====================

Each check was run once on an input broken by a script in
``tests/cases/``. The outcomes are listed in the following table.

========================  =========================================  ============
Script                    Fault                                      Outcome
========================  =========================================  ============
corrupt_def.tcl           engine 0 odd bank turned from MX to R0     exit 1
corrupt_def.tcl           porta_clk and clk_core pads swapped        exit 1
corrupt_def.tcl           SCD of the middle flop of chain 1 cut      exit 1
undriven_output.tcl       tie of scan_out[3] removed from the RTL    exit 1
break_scan_link.tcl       SCD of the middle flop of chain 2 tied 0   exit 1
========================  =========================================  ============

The rotated SRAM was reported by its pins, not by its orientation name.

::

    FAIL sram_orientation: u_core.u_engine[0].u_bank_odd.u_sram.u_macro (R0) has pins facing south, planned north

The swapped pads failed three rules.

::

    FAIL pad_sides: u_pad_clk_core is on the west side, planned north; u_pad_porta_clk is on the north side, planned west
    FAIL pad_order: west side slot 8 holds 'u_pad_clk_core', planned 'u_pad_porta_clk'; north side slot 8 holds 'u_pad_porta_clk', planned 'u_pad_clk_core'
    FAIL clock_pads: porta_clk is not among the west pads; clk_core is not on the north side

The cut chain was named at the flop before the cut, and the rules that
need whole chains failed instead of passing.

::

    FAIL scan_chains: chain 1 (porta_data[1]) breaks after u_core.u_fifo_a.rd_data[17]$_DFFE_PP0P_
    FAIL scan_balance: error: chains are not whole
    FAIL scan_chain_ends: error: chains are not whole
    FAIL scan_lockups: error: chains are not whole

The undriven scan output was unknown from the first sample on.

::

    core clock samples 2398: status unknown 0, scan_out unknown 2398
    spi_miso samples in frames 192: unknown 0
    XCHECK FAIL scan_out = x000 at 120.0 ns

The scan link tied low (``u_core.u_merge.head_b_arrival[9]``) failed
every one bit behind it on chain 2.

::

    chain 2  portb_data[0] -> scan_out[2]  flops 2307  shifts 2306  bits 2315  errors 651
    SCAN FAIL

Two more faults were tried by hand on the placed database and were caught:
a cell moved into a bank's halo (``macro_halo``) and a lockup latch taken
out of chain 0 (``scan_lockups``). A truncated DEF and a missing file ended
in ``FAIL layout``, and a DEF without its blockage section in
``FAIL mouth_blockages``.

4 Limits
========

The router's layer range is kept in the database but not in DEF, so a DEF
is judged only by the settings and its signal wires. The placed design has
no signal wires yet, so the wire part of ``routing_layers`` has had nothing
to judge. The four-state run covers the RTL alone, with zero delays and the
models' timing checks off, and the data pins of both ports stay unknown
throughout. The scan run shifts only, with no capture cycle, zero delays
and no clock tree, so it shows the chain connections and their lengths but
not shift timing. Its lengths come from ``scan_chains.txt``, so a chain
file that does not belong to the netlist fails it. A layout with three
stacks has not been run.
