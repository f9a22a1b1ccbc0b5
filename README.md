# Sargasso-XCH

Sargasso-XCH is an eight-channel time-correlation histogram processor for IHP
SG13G2, clocked at 133.3 MHz. Two four-channel TDC front-ends deliver
timestamped events over 12-bit, 100 MHz source-synchronous ports. The chip
merges both streams in timestamp order, and three pair engines histogram the
delays from a start channel to a stop channel into 512 bins of 32 bits, with
a ring SRAM of recent stops and two histogram SRAMs each. A daisy-chainable
SPI interface configures the chip and reads the histograms. The chip is one
flat level with 64 pads and nine SRAMs.

![Placed layout](doc/layout_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the design
review is in [doc/design_review.rst](doc/design_review.rst), and the runs are
recorded in [runs/](runs/runs.rst).

## Status

The design is at its trial netlist: the RTL is complete, synthesized and
placed with scan chains on the planned floorplan. Clock trees, routing, the
GDS and the whole sign-off run are not done yet, so nothing is signed off.

The targets of the specification and what was measured are given below.
Every figure names the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, func setup, slow corner | 7.5 ns, slack >= 0 | +0.68 ns at placement, ideal clocks | placed trial, runs/placed_trial.rst |
| Scan shift, setup | 40 ns, outputs 12 ns, inputs held 2 ns | +5.54 ns at placement, ideal clocks | placed trial |
| Hold, both corners | slack >= 0 | -0.68 ns (slow), -0.28 ns (fast) into SRAM pins, before hold repair | placed trial |
| Throughput | 499 events per 1000 cycles, no loss | 499.98, 0 lost | bench, test=workload |
| Insertion delay | 3.5 ns from the pad | no clock tree yet | |
| Core outline | square, 53% | 1,784.16 um square, 51.6% by the floorplan estimate, 49% placed | placed trial |
| Static IR drop | 2% at 1.25 x peak | not measured | |
| Current density | 70% of the LEF limit | not measured | |
| Idle power | 15% of full load | not measured | |
| Cells | about 31,000 planned | 36,256 with three pairs | trial synthesis, runs/trial_synthesis.rst |

## Test

```
make ci
```

runs the landing checks: the sign-off command's lock, design, bench and
mutant checks, synthesis through placement with its constraint, macro and
supply checks, the equivalence proof of the placed netlist, the floorplan and
scan-target check, and the early sign-off run on the placed design. It ends
with a line `N passed, N failed`.

`make signoff` is not available yet, because the layout stops at placement.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, the IHP SG13G2 kit under `$PDK_ROOT`, and the synthesis,
layout, simulation and equivalence tools named in [tools/](tools/README.rst),
with OpenROAD for pictures, Verilator for the sign-off bench, Python 3 and
Tcl. `.ci/install` checks them and installs the Debian packages.
