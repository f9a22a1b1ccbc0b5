.. ============================================================================
.. clock_root.rst: clock root of the specification, before and after
.. ============================================================================

=====================================
Clock root and gate groups
=====================================

1 Cause
=======

The design specification, section 7.1, puts the ``clk_core`` root buffer at
the core centre with the seven root gates beside it, each driving a balanced
subtree, and each port and SPI tree beside its pads behind its test clock
select. The clock tree stage ran one tree build on the placed netlist, and no
script placed the root buffer, the root gates or the selects. The placer had
left the gates near their loads (engine 2's gate 150 um and the FIFO B read
gate 450 um from the centre) and the port A and port B selects about 330 um
and 290 um inside the core edge next to their clock pads.

The recorded run also gave a clock skew figure of 0.83 ns, which is not the
tree of ``clk_core``. It is the spread of ``porta_clk``, ``portb_clk`` and
``spi_sclk``, whose lockup latches and falling-edge SPI output flop take the
pad's falling edge. The IO pad delays that edge by about 0.7 ns more than the
rising one (specification, section 7.2). The lines of the sign-off run's
clock sinks below show it for port A at the slow corner.

::

   sink  porta_clk  u_core.u_rx_a.data_q[10]$_DFF_PP0_/CLK          1.431025
   sink  porta_clk  u_core.u_fifo_a.storage[15][8]$_DFFE_PP0P_/CLK   1.617166
   sink  porta_clk  scan_lockup_1_0/GATE_N                          2.264529

2 Fix
=====

The clock tree stage now finds the clock pad's core-side net, the root gates
on it and the test clock selects (the mux cells whose test input is on it) by
query. A root buffer (``sg13g2_buf_16``) takes every load of that net at the
core centre, the seven gates stand on a 12 um circle around it, and each select
stands 6 um inside the core edge next to the pad of its functional clock. These
cells are then legalized, fixed and kept, and the tree is built through them.
The tree builder balances the branches behind the gates against the rest, and
it buffered the 860 um run from the pad to the root with one ``sg13g2_buf_16``
beside the pad. Timing repair follows as before. A trial that evened out the
built tree once more (``repair_clock_tree`` with the same skew limit) raised
the core skew at placement from 0.30 to 0.39 ns and was dropped.

A new report (``make clock_report``, and ``6_cts_clock_groups.rpt`` at the
clock tree stage) gives the latest arrival of the active edge at every clock
pin, grouped by the gate above it, one corner per session, and the hold cells
by the endpoint behind them.

3 Results
=========

Both layouts were read with the parasitics of their own sign-off runs: the
recorded whole run for the layout before, and the ``--only`` run of the trial
route (``build/dev``, the final RTL and scripts) for the layout after. The
``clk_core`` latency of each gate group at the slow corner, in functional mode,
is given in the following table, as earliest to latest arrival and the skew
within the group (ns).

==================================  =====  =======================  =======================
Group                               Pins   Before                   After
==================================  =====  =======================  =======================
engine 0 gate                       1,609  1.720 to 2.084 (0.365)   1.903 to 2.191 (0.289)
engine 1 gate                       1,609  1.746 to 2.035 (0.289)   1.867 to 2.070 (0.203)
engine 2 gate                       1,609  1.721 to 1.960 (0.239)   1.811 to 2.084 (0.273)
FIFO A read gate                    240    1.898 to 1.933 (0.035)   2.008 to 2.026 (0.017)
FIFO B read gate                    240    1.886 to 1.902 (0.015)   2.017 to 2.039 (0.022)
merge gate                          133    1.884 to 1.940 (0.056)   2.042 to 2.052 (0.010)
register file gate                  773    1.858 to 1.965 (0.107)   1.992 to 2.092 (0.100)
ungated                             133    1.806 to 1.921 (0.114)   1.991 to 2.088 (0.097)
all groups                          6,346  1.720 to 2.084 (0.365)   1.811 to 2.191 (0.380)
==================================  =====  =======================  =======================

At the fast corner the skew across all groups went from 0.185 to 0.215 ns.
Within the groups it fell in six of eight at the slow corner, but the skew
across all groups did not fall. It is set by two kinds of sink. The earliest
pins are the clocks of the three ring SRAMs, and the latest are the far bank
pipelines of engine 0, as the lines below show.

::

   1.811  u_core.u_engine[2].u_ring.u_macro/A_CLK
   1.867  u_core.u_engine[1].u_ring.u_macro/A_CLK
   1.903  u_core.u_engine[0].u_ring.u_macro/A_CLK
   1.931  u_core.u_engine[1].u_scan.fifo_entry[4][29]$_DFFE_PN0P_/CLK
   2.191  u_core.u_engine[0].u_bank_odd.sram_data[21]$_DFF_PN0_/CLK

The clocks behind the test clock selects are given in the following table,
at the slow corner, as the spread of all sinks and of the rising-edge sinks
alone (ns).

==============  =======================  =======================
Clock           Before                   After
==============  =======================  =======================
``porta_clk``   0.880 (rising 0.196)     0.906 (rising 0.236)
``portb_clk``   0.873 (rising 0.174)     0.831 (rising 0.176)
``spi_sclk``    0.868 (rising 0.039)     0.883 (rising 0.009)
==============  =======================  =======================

The whole spreads are the pad's falling edge at the lockup latches and at the
``spi_miso`` flop, as in section 1, and they did not change. With the selects
next to the pads, the earliest port capture flop sees the clock at 1.341 ns
against 1.496 ns before on port A, and at 1.468 against 1.515 ns on port B.

The latest insertion delay at the slow corner (own insertion check) went
from 2.084 to 2.191 ns, within the 3.5 ns limit. The hold cells of each layout,
by the endpoint behind them, are given in the following table.

=======================  ======  =====
Endpoint                 Before  After
=======================  ======  =====
SRAM input pins          670     789
Port capture flops       55      57
Other registers          46      79
Total                    771     925
=======================  ======  =====

The SRAM inputs need up to 1.38 ns of hold at the slow corner (design
specification, section 4.2), and they take most of the hold cells in both
layouts.
The need before repair did not change with the tree: the worst and total hold
slack before repair at the clock tree stage were -0.696 and -138.8 ns before,
and -0.756 and -139.1 ns after. The count moves with placement. A first trial
route of the same scripts on the netlist before the last reset select change
needed 693, and one with the tree evened out once more needed 628 at the
clock tree stage.

Setup slack at the slow corner was +0.576 ns before and +0.702 ns after, and
hold at the fast corner +0.051 and +0.044 ns (sign-off timing of both
layouts).

4 Not done
==========

The tree stays balanced, as the specification states. Clocking the SRAMs
earlier on purpose would save hold cells at their inputs and time on their
read paths, and it was not tried. The skew figure of the sign-off command is
left to the pad's falling edge, which the tree cannot change.
