.. ============================================================================
.. trial_synthesis.rst: pair count chosen from the first full synthesis
.. ============================================================================

==================================
Trial synthesis and the pair count
==================================

1 Runs
======

The whole chip was synthesized at the slow corner (1.08 V, 125 C) from the
RTL as first completed, once with four pairs and once with three, by
``make synth`` with ``NUM_PAIRS`` set in ``xch_core``. Cells are counted as
the planned figure counts them, registers and logic without buffers, ties,
pads and macros. The counts are given in the following table.

==========  =========  =======  =======  ===============  ==========
Pairs       Registers  Logic    Counted  Cell area (um2)  SRAMs
==========  =========  =======  =======  ===============  ==========
4           9,228      35,398   44,626   771,137          12
3           7,572      28,612   36,184   627,675          9
==========  =========  =======  =======  ===============  ==========

The plan counts about 31,000 cells. Each pair adds an engine of about 5,700
cells (its 8-entry input FIFO, slot pipeline and bin queues) and two banks of
about 860 cells each, about 8,400 in all. Three pairs come nearest the plan,
so ``NUM_PAIRS`` is 3, as the requirements allow after trial synthesis. The
chip then holds nine SRAMs in three stacks (north-west, north-east and
south-west), and pair registers answer for pairs 0 to 2.

2 Timing at synthesis
=====================

The first three-pair run missed the core clock by 35.9 ns on ``spi_cs_n``
into its core synchronizer, because a maximum delay from a port counts the
port's 40 ns input delay. The crossing bound for that input is now the 40 ns
outside the chip plus 5 ns inside. The next run missed by 2.72 ns, all in the
pair engines, from ``ring_head`` (fanout 34) through the scan control to
``bus_ready`` and the input FIFO count, about 30 gate levels. That path is
being shortened in the engine RTL, and its outcome is recorded with the first
placement.

====================  ===========  ==========
Run                   Worst slack  Total
====================  ===========  ==========
3 pairs, first SDC    -36.17 ns    -2,173 ns
3 pairs, cs_n bound   -2.72 ns     -2,708 ns
====================  ===========  ==========
