.. ============================================================================
.. reset_select.rst: reset bypass on kept mux cells, crossing runs
.. ============================================================================

=====================================
Test-mode reset bypass on mux cells
=====================================

1 Cause
=======

In test mode every asynchronous reset is taken from the ``rst_n`` pad, past
the synchronizers (design specification, section 3.1). The bypass was written
as conditional assignments, so synthesis built it of generic gates merged with
the reset logic around it. The crossing check of the recorded whole sign-off
run follows case analysis only through mux cells. It therefore found
``rst_n`` at every register of the core and both port domains and could take
them only under the crossing entry of scheme ``other``, which it lists as not
verified.

2 Fix
=====

A wrapper, ``xch_reset_mux``, holds one ``sg13g2_mux2_1`` cell, which
synthesis keeps. Every test-mode reset select uses it: the stage and output
selects of the three reset synchronizers, the bit-counter and frame resets of
the SPI logic, the two FIFO read-side resets and the datapath reset of the
core (11 cells). The crossing entries were narrowed to match. The entry of
scheme ``reset`` now names the two stages of each reset synchronizer and of
the SPI response synchronizer, and the entry of scheme ``other`` names only
the SPI frame register and its output flop, which ``rst_n`` clears while
``spi_cs_n`` is high.

A first trial route with the synchronizer and SPI selects alone still showed
``rst_n`` at 5,400 core registers, through the datapath and FIFO read-side
bypasses in the core. Those two were moved to the wrapper as well.

3 Results
=========

The crossing check was run with ``--only crossings`` on the trial route of the
final RTL (``build/dev``, same scripts as the final layout). The registers
that ``rst_n`` reaches in functional mode, by crossing entry, are given in the
following table.

========================  ==================  ==============
Entry                     Recorded run        Trial route
========================  ==================  ==============
``reset`` (verified)      6                   8
``other`` (not verified)  7,691               49
========================  ==================  ==============

The check printed the lines below on the trial route.

::

   PASS  crossings    14 of 14 items passed, 21 s
           note: listed with a reason, and not verified: other/u_core.u_spi.frame, other/rst_n

The 49 registers left under ``other`` are the 48 bits of the SPI frame
register and the ``spi_miso`` flop. Their reset is ``rst_n`` or'ed with the
inverted ``spi_cs_n``, which the check cannot recognise as a scheme, so the
entry keeps its written reason. Synthesis of the final RTL counted 36,552
logic cells against 36,208 before. Eleven of the 344 more are the kept mux
cells, and the rest was not traced.
