.. ============================================================================
.. release_1_0.rst: release 1.0 from a clean checkout
.. ============================================================================

==========================
Release 1.0
==========================

1 Run
=====

Release 1.0 is commit 136496f. It was cloned into a new checkout whose
``build/`` pointed at an empty folder, and three steps ran there one after
the other with 8 cores. The run times are given in the following table.

==========================================================  ==========  ===========
Step                                                        Time        Verdict
==========================================================  ==========  ===========
``make signoff`` (synthesis to GDS, sign-off, own checks)   64 min      SIGNOFF PASS, own checks pass
``signoff run signoff/sargasso_xch.toml --release``         33 min      SIGNOFF PASS
``make handoff``                                            17 s        every view and both reports
==========================================================  ==========  ===========

The final DEF and netlist of the clean checkout are equal to those of the
closure run (run record Whole sign-off run of the closure layout). The GDS
has the same size and differs only in the dates of its library and cell
headers (416 records, none other), so the layout is the same.

2 Verdicts
==========

``make signoff`` printed the lines below.

::

   SIGNOFF PASS sargasso_xch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS scan shift: 4 chains, 7692 flops, 7724 bits compared, 0 errors, 0 file errors
   XCHECK PASS
   PASS utilization 53.17% (cells 850750 um2, macros 729067 um2, core 1723.68 x 1723.68 um)
   PASS insertion_delay latest 2.191 ns, limit 3.5 ns, 8 gate groups, 0 over
   PASS current_density worst 44.91% of LEF limit on Metal1 VSS at (1177.78, 839.16), pads 12.00%, allowed under 70%
   PASS idle_power: idle 1.993 mW, full load 35.671 mW, ratio 5.6% (limit 15%), burst 37.004 mW, ratio 5.4%

The release run printed the line below.

::

   SIGNOFF PASS sargasso_xch: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Figures against the targets
=============================

The figures of the release's ``make signoff`` are given in the following
table against every target of the specification.

=========================================  ==========================================  ==========================
Target                                     Limit                                       Measured
=========================================  ==========================================  ==========================
Core clock, setup, func, slow corner       7.5 ns, slack at least 0                    +0.702 ns, TNS 0
Hold, every mode, slow and fast corner     slack at least 0                            +0.044 ns (fast)
Scan shift and capture, setup              40 ns, outputs 12 ns, inputs held 2 ns      +4.886 ns
Throughput                                 499 events per 1000 cycles, no loss         499.98, none lost
Insertion delay                            3.5 ns from the pad                         2.191 ns
Core outline                               square, 53%                                 1,723.68 um, 53.17%
Die                                        6,300,100 um2 at most                       6,300,100 um2
Static IR drop                             1.6% per rail at peak                       0.33% (3.94 mV), estimate
Current density                            70% of the LEF limit at 1.25 x peak         44.9% (Metal1 rail)
Idle power                                 15% of full load                            5.6% (5.4% of the burst)
DRC, LVS, antenna                          clean                                       clean
Mutants                                    26 of 30, 14 of 20 in control               27 of 30, 20 of 20
Coverage                                   90% of lines and branches                   100%, 99.5%
=========================================  ==========================================  ==========================

The IR drop includes SRAM current from typical Liberty tables and LEF
abstracts, so it is an estimate. The pending list holds one row, whose
reason starts with ``tool:``: the sign-off power check counts the clock-pin
power of every scan flop twice (run record Idle against full load, and two
power engines).

4 Hand-off
==========

``make handoff`` wrote the views and both reports into ``build/handoff/``.
Its manifest, with the size in bytes and the first 16 digits of each SHA-256
sum, is given in the following table.

======================================  ===========  ================
View                                    Bytes        SHA-256
======================================  ===========  ================
``sargasso_xch.gds``                    155,366,130  26cb12bb9cf8cbdc
``sargasso_xch.v``                      7,018,150    04f8d711883e822c
``sargasso_xch_pg.v``                   8,474,403    ead57f62e581a4f3
``constraints/capture.sdc``             1,937        c6d2e701485b2e08
``constraints/common.sdc``              733          4b0f8f00450f4919
``constraints/crossings.sdc``           3,951        c8c416a1c46af8a0
``constraints/func.sdc``                3,039        4d741dc1ecaae216
``constraints/shift.sdc``               1,721        b65c78aae56a30ef
``sargasso_xch.lef``                    23,466       5a952efb91d5e950
``sargasso_xch_slow_1p08V_125C.spef``   85,715,587   19da4ffda7aef930
``sargasso_xch_typ_1p20V_25C.spef``     85,744,167   7318c8eaed24a033
``sargasso_xch_fast_1p32V_m40C.spef``   85,755,857   163ca2db42c3b731
``sargasso_xch_func.sdc``               186,048      96a4388e09e3312a
``sargasso_xch_shift.sdc``              11,334       3f63ddd5d5fdf6b8
``sargasso_xch_capture.sdc``            11,334       84588e5e108bb12c
``sargasso_xch_slow_1p08V_125C.lib``    130,345      93f72b00365f4a71
``sargasso_xch_typ_1p20V_25C.lib``      132,197      06324484a6b3e1fd
``sargasso_xch_fast_1p32V_m40C.lib``    130,028      0201e4303eea6ec0
``sargasso_xch_grid.rpt``               4,905        ca14aae7a54065ac
``sargasso_xch_idle_power.rpt``         916          f3322aedae83ce25
======================================  ===========  ================

The grid report gives the drop of VDD as 0.280% (3.36 mV) and of VSS as
0.328% (3.94 mV) at peak, with the five worst spots of each rail. The idle
figure gives 1.993 mW idle, 35.671 mW at full load and 37.004 mW in the
burst. ``make check_faults_handoff`` then stopped the hand-off on each of
its four bad inputs (a report of another layout, an old density report, a
missing idle row and a missing report), each for its own reason.

5 Not run
=========

The strict copy of the kit's antenna deck was run once by hand on the
closure GDS (no marker) and is not part of the release steps. LVS and DRC
take the SRAMs, pads and bond pads as black boxes. The gate-level runs use
the cell models without delays. The equivalence check covers the functional
mode and leaves out the scan outputs, which the scan shift simulation covers.
