.. ============================================================================
.. closure_signoff.rst: whole sign-off run of the closure layout
.. ============================================================================

==============================================
Whole sign-off run of the closure layout
==============================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran at commit a2331c0 in 53 minutes
with 8 cores. It rebuilt the chip from synthesis on the closure changes: the
clock root of the design specification, section 7.1 (run record Clock root
and gate groups), the test-mode reset selects on kept mux cells (run record
Test-mode reset bypass on mux cells), the idle check against full load (run
record Idle against full load, and two power engines) and the settled
interface cases. It then ran the whole sign-off command, which wrote
``runs/signoff.csv``, and the project's own checks on the same layout and on
the run's parasitics and grid currents. The final DEF and netlist are equal,
byte for byte, to those of the trial route ``build/dev`` on which the
records above were taken.

2 Results
=========

Every check passed. The verdict line read as follows.

::

   SIGNOFF PASS sargasso_xch: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

The record check is not applicable in a run that writes the record. The
pending list holds one row, whose reason starts with ``tool:``. It keeps the
command's standard-cell power figures open, because its power engine counts
the clock-pin power of each scan flop twice. Slack in every mode and corner
is given in the following table.

=======  ==============  ===============  ==============
Mode     Corner          Setup (ns)       Hold (ns)
=======  ==============  ===============  ==============
func     slow            +0.702           +0.172
func     typical         +1.272           +0.115
func     fast            +1.513           +0.044
shift    slow            +4.886           +0.172
shift    fast            +7.578           +0.044
capture  slow            +4.886           +0.172
capture  fast            +7.578           +0.044
=======  ==============  ===============  ==============

The main figures before (recorded whole run, layout of commit 659e102) and
after are given in the following table.

=====================================  ==================  ==================
Figure                                 Before              After
=====================================  ==================  ==================
Setup slack, func, slow (ns)           +0.576              +0.702
Hold slack, worst, fast (ns)           +0.051              +0.044
Clock latency, mean (ns)               1.83                1.93
Clock skew figure (ns)                 0.834               0.887
Port skew figure (ns)                  0.789               0.802
Clock slew, typical (ps)               56.9                54.9
Logic cells                            36,208              36,552
Cell area (um2)                        849,090             850,750
Wire length (um)                       3,126,140           3,067,503
Power, burst, command's engine (mW)    111.9               112.0
IR drop, worst rail                    0.33% (4.0 mV)      0.33% (3.9 mV)
Mutants, all and control               27 of 30, 20 of 20  26 of 30, 20 of 20
Line and branch coverage               100%, 98.0%         100%, 99.5%
=====================================  ==================  ==================

The clock and port skew figures are set by the pad's falling edge at the
lockup latches and the ``spi_miso`` flop (run record Clock root and gate
groups, section 1). The port capture flops met their skew bar with 0.142 ns
(port A) and 0.098 ns (port B) at the slow corner. DRC ran 863 rules with
density and found none broken, LVS matched with the SRAMs, pads and bond pads
as black boxes, the router left no violation and the antenna check found no
net over its rule.

The own checks printed the lines below.

::

   PASS scan shift: 4 chains, 7692 flops, 7724 bits compared, 0 errors, 0 file errors
   XCHECK PASS
   PASS utilization 53.17% (cells 850750 um2, macros 729067 um2, core 1723.68 x 1723.68 um)
   PASS insertion_delay latest 2.191 ns, limit 3.5 ns, 8 gate groups, 0 over
   PASS current_density worst 44.91% of LEF limit on Metal1 VSS at (1177.78, 839.16), pads 12.00%, allowed under 70%
   PASS idle_power: idle 1.993 mW, full load 35.671 mW, ratio 5.6% (limit 15%), burst 37.004 mW, ratio 5.4%

The worst current density rose from 32.8% to 44.9% of the LEF limit. The
segment is a Metal1 rail beside ``clkbuf_3_0_0__00599_``, an
``sg13g2_buf_16`` of the tree, whose place moved with the new clock root.
It stays under the 70% limit.

3 Not run or left out
=====================

The testbench case for the exit from test mode, which catches mutant 13,
was added after this run, so the run's mutant figure is 26 of 30. With it
the mutant check catches 27 of 30 and 20 of 20 (``--only`` runs of the
verification plan, section 6), and the release run takes it in whole. The
strict copy of the kit's antenna deck was not part of this run. LVS takes
the SRAMs, pads and bond pads as black boxes. The power and grid figures that
include SRAM current rest on the SRAMs' typical Liberty tables and LEF
abstracts and are estimates.
