.. ============================================================================
.. power_engines.rst: idle against full load, and two power engines
.. ============================================================================

===============================================
Idle against full load, and two power engines
===============================================

1 Run
=====

The idle-power check was run on the final layout of the recorded sign-off run
(``final.def`` and ``final.v``, with that run's typical-corner SPEF). The
workload run on the routed netlist gave three windows from its ``FIGURE``
lines: idle (58,801 to 68,801 ns), sustained (91,226 to 211,231 ns) and burst
(565,261 to 595,266 ns). The check divided idle power by the burst until now.
It now divides it by the sustained window, which is full load as the
specification defines it, and prints the burst ratio beside it. The check ran
in 3 minutes with 4 threads, the three simulations included. The sustained
dump is 1.4 GB.

The sign-off power check reads 52.9 mW of standard-cell power in the burst
window, where the own check reads 36.9 mW. Both engines were run on both sets
of activities to find the cause. The burst results are given in the following
table, as standard-cell power in mW.

==========================================  ===============  ===============
Activity                                    Sign-off engine  Own engine
                                            (OpenROAD)       (the router)
==========================================  ===============  ===============
Pin activities of the sign-off command      52.856           36.851
Dump of the project's netlist simulation    52.774           36.853
==========================================  ===============  ===============

The activities differ by 0.2% at most, and the engines by 43%. Per cell type,
the whole difference of 16.0 mW lies in the scan flops, as the following
table shows for the command's own activities. Every other cell type agrees
within 2.5 uW in total.

====================  =======  ==================  ==================
Cell                  Count    Sign-off (mW)       Own (mW)
====================  =======  ==================  ==================
``sg13g2_sdfrbpq_1``  7,512    34.184              18.596
``sg13g2_sdfrbpq_2``  180      0.913               0.514
``sg13g2_buf_2``      2,213    5.057               5.057
``sg13g2_inv_1``      8,749    0.833               0.833
====================  =======  ==================  ==================

2 One flop by hand
==================

The flop is ``u_core.u_engine[0].u_bank_even.acc_rdata[11]`` (cell
``sg13g2_sdfrbpq_1``), whose count bit stays low through the burst. Its clock
pin toggles 2.65857e8 times a second (gated engine clock, 132.9 MHz). ``D``,
``Q``, ``SCD`` and ``SCE`` stay at 0 and ``RESET_B`` at 1. The typical-corner
slew at ``CLK`` is 48.4 ps rising and 39.9 ps falling, and ``Q`` drives
12.8 fF.

The clock pin of the kit's typical Liberty (1.20 V, 25 C) has seven
conditional internal-power groups and one without ``when``. The flow
platform's copy, which both checks read, has the same power tables for this
cell. The tables are energies per
transition in pJ, against input transition. With the states above, only
``!D * RESET_B * !SCE * !Q`` holds, with probability 1. The other six
conditions have probability 0, so no state is left to the group without a
condition. The interpolation between the table points at 18.6 and 96.6 ps
is given in the following table, where the fraction is the part of that step
at which the slew lies.

======================================  ====  ==========  ==========  ========  ===========
Group                                   Edge  At 18.6 ps  At 96.6 ps  Fraction  Energy (pJ)
======================================  ====  ==========  ==========  ========  ===========
``!D * RESET_B * !SCE * !Q``            rise  0.0108289   0.0104574   0.382     0.010687
``!D * RESET_B * !SCE * !Q``            fall  0.0106741   0.0103478   0.273     0.010585
no condition                            rise  0.0108289   0.0104574   0.382     0.010687
no condition                            fall  0.0110285   0.0107093   0.273     0.010941
======================================  ====  ==========  ==========  ========  ===========

A clock cycle has one rising and one falling edge, at 1.32929e8 cycles a
second. The condition that holds gives 0.021272 pJ x 1.32929e8/s = 2.828 uW.
The group without a condition would give 0.021629 pJ x 1.32929e8/s =
2.875 uW. ``Q`` does not switch, so its own internal power (related to
``CLK``) is zero, and so are the switching power and the other inputs.

The results for this flop are given in the following table.

====================================  ==============
Source                                Power (uW)
====================================  ==============
Hand calculation                      2.828
Own engine                            2.828
Sign-off engine                       5.703
Hand, both groups added               5.703
====================================  ==============

3 Which engine is right
=======================

In Liberty, an internal-power group without ``when`` is the default for the
states that no conditional group of the same pin covers. On this cell those
are mainly the states with ``D`` unequal to ``Q``, in which the edge also
switches the output. The default group's tables repeat those of covered
states (the rising table of ``!D * RESET_B * !SCE * !Q`` and the falling one
of ``D * RESET_B * !SCE * Q``), so it describes the same edges again and is
no extra part of the cell. The own engine weights it by the probability that no
condition holds. On a netlist of one flop with an ideal clock, and with ``D``
and ``Q`` both at duty 0.5, it gave 0.25 x 2.97 + 0.25 x 2.89 + 0.5 x 2.94 =
2.93 uW, as expected.

The sign-off engine adds the default group at duty 1 on top of the group that
holds. A power trace of the sign-off engine on the one-flop netlist, with
``D`` and ``Q`` at 0, shows both rows at duty 1:

::

   power:  CLK ((!D*RESET_B)*!SCE)*!Q  0.27  1.00  1.08e-14  2.89e-06 no pg_pin
   power:  CLK   0.27  1.00  1.10e-14  2.94e-06 no pg_pin

Every clock edge of a scan flop is therefore counted twice by the sign-off
engine, which is wrong. The own check keeps its engine, and nothing in the
way it reads the tables was changed. The sign-off power figure is taken as a
fault of the command, and the idle ratio is stated from the own engine.

4 Results
=========

Standard-cell power in the three windows is given in the following table,
from the same dumps, in mW.

=========================  ==========  ===============  ===============
Window                     Own engine  Sign-off engine  Difference
=========================  ==========  ===============  ===============
Idle                       2.100       2.632            +25%
Sustained (full load)      35.581      50.827           +43%
Burst (peak for the grid)  36.853      52.774           +43%
=========================  ==========  ===============  ===============

The ratios of idle to full load and to the burst are given in the following
table, against the specification's limit of 15% of full load.

=========================  ==========  ===============
Ratio                      Own engine  Sign-off engine
=========================  ==========  ===============
Idle against full load     5.9%        5.2%
Idle against burst         5.7%        5.0%
=========================  ==========  ===============

The check printed the line below.

::

   PASS idle_power: idle 2.100 mW, full load 35.581 mW, ratio 5.9% (limit 15%), burst 36.853 mW, ratio 5.7%

The SRAM power of the burst is 58.9 mW in both engines (estimate, typical
Liberty of the SRAMs). The sign-off power figure of 111.9 mW therefore holds
about 16 mW that the cells do not draw. The IR-drop and current-density
results taken at that figure err on the safe side.

5 Bad input and what was not run
================================

With the clock gate of engine 0 held open (``tests/cases/ungate_clock.tcl``),
``make check_faults_final`` saw the check fail, and every other bad input of
that target failed as before. The check printed the line below.

::

   FAIL idle_power: idle 10.115 mW, full load 35.588 mW, ratio 28.4% (limit 15%), burst 36.877 mW, ratio 27.4%

A missing sustained dump also failed the check (``cannot read``).

The sign-off command was not run again, and its power check still reads the
doubled figure. The hand calculation covers one cell in one state. The small
opposite difference in ``sg13g2_o21ai_1`` and ``sg13g2_a22oi_1`` (2.5 uW in
total) was not traced. Both engines take activity from simulations without
cell delays, so glitch power is left out.
