.. ============================================================================
.. register_gates.rst: register clock gates and the pair count
.. ============================================================================

=====================================
Register clock gates and pair count
=====================================

1 Case
======

In the netlist of release 1.0 (commit 136496f), 6,657 of the 7,692
registers have a load enable, and synthesis built each one as its own
output fed back through a multiplexer: about 6,670 flops have their Q
within two gates of their D, through about 7,200 ``sg13g2_a22oi_1``,
7,000 ``sg13g2_inv_1`` and 2,200 ``sg13g2_o21ai_1``, roughly a third of
the counted cells. No register had a clock gate of its own. The eleven
``sg13g2_slgcp_1`` cells were the block gates of the RTL. The pair count of
1.0 had been chosen from this count (44,626 cells with four pairs and
36,184 with three, against about 31,000 planned).

2 Synthesis trials
==================

Synthesis was run on 136496f with ``sg13g2_slgcp_1`` freed and clock
gating switched on for that cell. The log excerpts are kept with the tools
(tools README, section on clock gating). The trials are listed in the
following table.

=====================================================================  ====================================
Trial                                                                  Clock gates taken
=====================================================================  ====================================
Chip, register policy of the flow                                      none ("no enable can be taken")
Chip, without kept registers, and without the keep policy              none
Chip, gate held shut in reset, and the gate cell without test enable   none
Chip, constraints reduced to the core clock alone                      none
Chip, block gates and clock selects as wires, reset selects as logic   none
Register file alone, clock from a port                                 75 gates for 342 bits
Pair engine alone, clock from a port                                   159 gates for 763 bits
32-bit register, clock from a port, a pad or after a reset             7 gates for 32 bits
synchronizer
32-bit register, clock through a two-input clock select                none
=====================================================================  ====================================

Synthesis takes enables in each unit alone, and none at the chip level.
A clock select in front of a register stops it in the small case, with
or without a constraint on the select, but the chip without its selects
still took none, so the cause at the chip level was not found. The gates
are therefore written as instances in the RTL.

3 Fix
=====

Every register word of 8 bits or more with a load condition, and each
entry of a register array written by address, has its own clock gate
(``xch_clock_gate``, kit cell ``sg13g2_slgcp_1``). The gate sits below its
unit's block gate, takes the load condition as its enable and ``scan_en``
as its test enable, and the word behind it loads on every gated edge. The
gates of the register file, readout, merge, receivers and FIFOs also open
while the reset is held, as the block gates do, so that a simulation that
starts with the reset low clears every register. Fields of fewer than
8 bits keep their multiplexer. Some wider words keep it too, because their
load condition settles too late in the cycle for a gate, whose clock pin
sees the clock about 0.3 to 0.4 ns before the flops behind it.

The gates and bits per unit of the synthesis of the frozen RTL are given
in the following table (four pairs, per engine and per bank for the
pairs).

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

The words that keep their multiplexer although they are 8 bits or wider
are the scan front and its bound, the current and newest stamps, the
previous delay, the read pointer words and the 16 bin queue entries of
each engine, the arrival stamps of each FIFO (whose load condition passes
the Gray decode, a subtraction and a compare) and the status code of the
register file. Their load conditions take 12 to 21 gate levels and arrive
4.0 to 7.0 ns into the 7.5 ns period in the trial synthesis.

4 Counts
========

The counts below are those of the trial synthesis of 1.0: registers and
logic cells, without buffers, ties, pads and macros, from the project's
synthesis script.

============================  ==============  ==============
RTL                           Three pairs     Four pairs
============================  ==============  ==============
1.0, without register gates   36,552          44,921
2.0, with register gates      26,841          33,255
============================  ==============  ==============

With register gates, four pairs (33,255) lie 2,255 cells from the planned
31,000 and three pairs (26,841) lie 4,159 from it, so the design is built
with four pairs, as planned.
