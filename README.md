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

The RTL is frozen (design specification, section 1.7), and the core outline
is fixed at 1,723.68 um square in a 2,510 um die (6,300,100 um2), sized for
53% utilization. The chip is synthesized, scan-stitched, placed,
clock-tree built, routed, sealed and filled, and it is signed off: `make
signoff` at commit df10383 ended in SIGNOFF PASS (30 checks passed, the rest
not applicable), and every own check of the final layout passed. The run is
recorded in [runs/recorded_signoff.rst](runs/recorded_signoff.rst), and
`signoff/pending` is empty.

The targets of the specification and what was measured are given below.
"Sign-off" is the recorded whole sign-off run
([runs/recorded_signoff.rst](runs/recorded_signoff.rst), layout of commit
659e102), and "own" the project's own checks of the same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, func setup, slow corner | 7.5 ns, slack >= 0 | +0.576 ns, TNS 0 | sign-off |
| Hold, every mode and corner | slack >= 0 | +0.051 ns worst (fast) | sign-off |
| Scan shift and capture, setup | 40 ns, outputs 12 ns, inputs held 2 ns | +5.09 ns | sign-off |
| Throughput | 499 events per 1000 cycles, no loss | 499.98, 0 lost | sign-off bench, test=workload |
| Insertion delay | 3.5 ns from the pad | 2.084 ns latest, per gate | own, check_insertion |
| Core outline | square, 53% | 1,723.68 um square, 53.1% | sign-off, own check_utilization |
| Static IR drop | 2% at 1.25 x peak (1.6% at peak) | 0.33% at the burst (111.9 mW) | sign-off |
| Current density | 70% of the LEF limit at 1.25 x peak | 32.8% worst (Metal1 rail) | own, check_current_density |
| Idle power | 15% of full-load standard-cell power | 5.7% (2.10 of 36.85 mW) | own, check_idle_power |
| DRC, LVS | clean | clean, density included | sign-off |
| Scan shift through the final netlist | every chain | 4 chains, 7,692 flops | own, scan-sim-final |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off |
| Coverage | 90% of lines and branches | 100%, 98.0% | sign-off |
| Cells | about 31,000 planned | 36,208 with three pairs | sign-off synthesis figure |

The sign-off power check and the own idle check read different
standard-cell power for the same burst window (52.9 and 36.9 mW), from the
same pin activities. The record explains what was found.

## Test

```
make ci
```

runs the landing checks: the sign-off command's lock, design, bench,
coverage and mutant checks, synthesis through placement with its
constraint, macro and supply checks, the equivalence proof of the placed
netlist, the floorplan and scan-target check, and the early sign-off run on
the placed design. It ends with a line `N passed, N failed`.

`make layout` builds the sealed, filled GDS. `make signoff` runs the whole
sign-off on it (about 45 minutes on 8 cores) and then the project's own
checks of the final layout: scan shift through every chain, four-state
outputs after reset, utilization, insertion delay per clock gate, supply
current density and idle power. `make check_faults_final` shows each own
check failing on a bad input. `make handoff` writes the views for chip
integration into `build/handoff/`: the sealed GDS, the netlists with and
without supplies, a LEF abstract, a SPEF and a Liberty timing model for
each of the slow, typical and fast corners, and the constraints of the
three modes. The timing models cover the functional mode and leave out the
exceptions that end at a pin, so `spi_cs_n` must be treated as
asynchronous to `clk_core`. None of these run in CI.

The constraints do not limit the slew on clock paths, so no own clock-slew
check is needed, and the chip has no hierarchy, so there is no flat timing
across levels.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, the IHP SG13G2 kit under `$PDK_ROOT`, and the synthesis,
layout, simulation and equivalence tools named in [tools/](tools/README.rst),
with OpenROAD for pictures, Verilator for the sign-off bench, Python 3 and
Tcl. `.ci/install` checks them and installs the Debian packages.
