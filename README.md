# Sargasso-XCH

Sargasso-XCH is an eight-channel time-correlation histogram processor for IHP
SG13G2, clocked at 133.3 MHz. Two four-channel TDC front-ends deliver
timestamped events over 12-bit, 100 MHz source-synchronous ports. The chip
merges both streams in timestamp order, and three pair engines histogram the
delays from a start channel to a stop channel into 512 bins of 32 bits, with
a ring SRAM of recent stops and two histogram SRAMs each. A daisy-chainable
SPI interface configures the chip and reads the histograms. The chip is one
flat level with 64 pads and nine SRAMs.

![Routed layout](doc/layout_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the design
review is in [doc/design_review.rst](doc/design_review.rst), and the runs are
recorded in [runs/](runs/runs.rst).

## Status

The trial netlist is synthesized, placed, clock-tree built, routed, sealed
and filled, and one whole sign-off run has been made on it. It is not signed
off. Routing's port checks, four metal density rules and the run record
remain open, as listed in `signoff/pending` and recorded in
[runs/first_full_signoff.rst](runs/first_full_signoff.rst). The RTL is not
frozen yet, so the outline is still the trial one.

The targets of the specification and what was measured are given below.
Every figure names the run that made it. "Sign-off" is the first whole
sign-off run on the routed trial netlist.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, func setup, slow corner | 7.5 ns, slack >= 0 | +0.694 ns | sign-off |
| Hold, every mode and corner | slack >= 0 | +0.046 ns worst (func, fast) | sign-off |
| Scan shift and capture, setup | 40 ns, outputs 12 ns, inputs held 2 ns | +5.09 ns | sign-off |
| Throughput | 499 events per 1000 cycles, no loss | 499.98, 0 lost | sign-off bench, test=workload |
| Insertion delay | 3.5 ns from the pad | 1.87 ns latest (flow report), 1.77 ns mean (sign-off) | routed run, sign-off |
| Core outline | square, 53% | 1,784.16 um square, 49.6% | sign-off (trial outline) |
| Static IR drop | 2% at 1.25 x peak (1.6% at peak) | 0.35% at the burst | sign-off, power and ir run again on the burst |
| Current density | 70% of the LEF limit | not measured | |
| Idle power | 15% of full load | not measured | |
| DRC, LVS | clean | LVS clean, DRC fails Metal2 to Metal5 density | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | sign-off |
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

`make layout` builds the sealed, filled GDS, and `make signoff` runs the
whole sign-off on it (about 45 minutes on 8 cores). Both run outside CI.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, the IHP SG13G2 kit under `$PDK_ROOT`, and the synthesis,
layout, simulation and equivalence tools named in [tools/](tools/README.rst),
with OpenROAD for pictures, Verilator for the sign-off bench, Python 3 and
Tcl. `.ci/install` checks them and installs the Debian packages.
