.. ============================================================================
.. four_pairs_signoff.rst: first whole sign-off run with four pairs
.. ============================================================================

===========================================
First whole sign-off run with four pairs
===========================================

1 Run
=====

``make signoff`` ran in the working checkout at commit 2da17df, the first
commit with the register clock gates, four pairs and the outline of the
2.0 freeze (63 core steps). It rebuilt the layout and ran the whole
sign-off command and then the own checks, in 86 minutes on 8 cores. The
command ended as below.

::

   SIGNOFF FAIL sargasso_xch (not signed off): 27 passed; failed: mutants, crossings, record; not applicable: frozen, rebuilt, levels, faults

Every timing, electrical, grid, IR, DRC, LVS, antenna, equivalence,
gate-level and coverage check passed. Global routing ended with one track
of overflow on one gcell edge, in the bank channel of engine 1, and the
router cleared it with no violation left. The record check failed because the
figures moved from those of release 1.0 and the run was not a recording
run.

2 Crossings
===========

::

   fail synchroniser/u_core.u_fifo_a.rd_gray: u_core.u_fifo_b.rd_gray[2] to u_core.u_fifo_b.g_rd_gray_sync[2].u_sync.stage1: stage 1 of 2 (u_core.u_fifo_b.g_rd_gray_sync[2].u_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_3_0, ...

The scan stitching kept a synchronizer's first stage off the end of a
chain, but not off the end of a clock-domain segment inside a chain. With
four pairs the port B segment of chain 3 ended on a first stage of the
read-pointer synchronizer, whose scan output then fed the lockup latch
before the core segment. The rule now holds for the end of every segment
(commit d7f8c6c), and the crossing check of the rebuilt layout passed
(14 of 14 items, run with ``--only crossings`` on a copy of the
configuration that named the rebuilt files).

3 Mutants
=========

::

   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The draw moved with the new RTL. The survivors of the 30 were a queue
count bit in engine 3, a status code without reset, the second forwarding
stage of pair 2's odd bank, the FIFO arrival stamps without reset, one bit
of an engine input FIFO entry and a bank pipeline valid without reset.
The control draw passed (17 of 20). Each survivor got a better test or a
reason in the verification plan (section on mutants).

4 Own checks
============

The scan stitching was committed while the run was in its own checks, so
the own checks rebuilt the layout from the place stage on, and took the
new DEF and netlist with the parasitics that the sign-off run had
extracted from the old layout. The insertion check stopped on a clock net
missing from that SPEF. The other figures are given below and are not
used, since DEF and parasitics differed.

::

   PASS scan shift: 4 chains, 9388 flops, 9420 bits compared, 0 errors, 0 file errors
   PASS utilization 53.05% (cells 953469 um2, macros 972090 um2, core 1905.12 x 1905.12 um)
   FAIL insertion_delay: clock net clknet_leaf_18__01014_ has no parasitics in build/signoff/sargasso_xch/parasitics/slow_1p08V_125C.spef
   PASS current_density worst 49.43% of LEF limit on Metal1 VSS at (2298.07, 1307.88), pads 18.70%, allowed under 70%
   PASS idle_power: idle 1.431 mW, full load 24.252 mW, ratio 5.9% (limit 15%), burst 34.824 mW, ratio 4.1%

On the rebuilt layout with its own extracted parasitics, the insertion
check passed at 2.243 ns latest (limit 3.5 ns, 11 gate groups), and the
clock report gave 0.383 ns of skew across the core gate groups at the
slow corner and 1,237 hold cells (1,038 at SRAM inputs, 59 at port
capture flops, 140 other).
