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

Release 1.0 is commit 136496f. From a clean checkout with an empty build
folder, `make signoff` ended in SIGNOFF PASS with every own check passing,
`signoff run signoff/sargasso_xch.toml --release` ended in SIGNOFF PASS, and
`make handoff` wrote every view and both reports
([runs/release_1_0.rst](runs/release_1_0.rst)). Open: the sign-off power
figures (a fault of the command, listed in `signoff/pending`), and SRAMs,
pads and bond pads are black boxes in DRC and LVS.


The RTL is frozen (design specification, section 1.7), and the core outline
is fixed at 1,723.68 um square in a 2,510 um die (6,300,100 um2), sized for
53% utilization. After the freeze the test-mode reset selects were put on
kept mux cells, because the crossing check could not see the generic-gate
bypass. The clock root is built as the specification states, idle power is
judged against full load, and the interface cases that were open are
specified and tested. The chip is signed off: `make signoff
SIGNOFF_FLAGS=--record` at commit a2331c0 ended in SIGNOFF PASS (29 checks
passed, the rest not applicable), and every own check of the final layout
passed. The run is recorded in
[runs/closure_signoff.rst](runs/closure_signoff.rst).

The targets of the specification and what was measured are given below.
"Sign-off" is that whole sign-off run, and "own" the project's own checks of
the same layout, run by `make signoff` after it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, func setup, slow corner | 7.5 ns, slack >= 0 | +0.702 ns, TNS 0 | sign-off |
| Hold, every mode and corner | slack >= 0 | +0.044 ns worst (fast) | sign-off |
| Scan shift and capture, setup | 40 ns, outputs 12 ns, inputs held 2 ns | +4.89 ns | sign-off |
| Throughput | 499 events per 1000 cycles, no loss | 499.98, 0 lost | sign-off bench, test=workload |
| Insertion delay | 3.5 ns from the pad | 2.191 ns latest, per gate | own, check_insertion |
| Core outline | square, 53% | 1,723.68 um square, 53.17% | sign-off, own check_utilization |
| Static IR drop | 2% at 1.25 x peak (1.6% at peak) | 0.33% at the burst (112.0 mW, estimate) | sign-off |
| Current density | 70% of the LEF limit at 1.25 x peak | 44.9% worst (Metal1 rail) | own, check_current_density |
| Idle power | 15% of full-load standard-cell power | 5.6% (1.99 of 35.67 mW); 5.4% of the burst | own, check_idle_power |
| DRC, LVS | clean | clean, density included | sign-off |
| Scan shift through the final netlist | every chain | 4 chains, 7,692 flops | own, scan-sim-final |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 (27 of 30 with the later test-mode exit case) | sign-off; verification plan, section 6 |
| Coverage | 90% of lines and branches | 100%, 99.5% | sign-off |
| Cells | about 31,000 planned | 36,552 with three pairs | sign-off synthesis figure |

The IR-drop figure includes SRAM current from the SRAMs' typical Liberty
tables and is an estimate. The sign-off command's power check counts the
clock-pin power of every scan flop twice, so its standard-cell power
(52.9 mW in the burst, against 36.9 mW by hand and by the own check) is
high. That is listed as a fault of the command in `signoff/pending`, and
the idle ratio comes from the own check
([runs/power_engines.rst](runs/power_engines.rst)). The IR-drop and
current-density figures taken at the command's power err on the safe side.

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
sign-off on it and then the project's own
checks of the final layout: scan shift through every chain, four-state
outputs after reset, utilization, insertion delay per clock gate, supply
current density and idle power. From a clean checkout it took 64 minutes
on 8 cores for release 1.0 (synthesis to GDS, the sign-off run and the own
checks). `make check_faults_final` shows each own
check failing on a bad input. `make clock_report` gives the clock latency
of every gate group and the hold cells by endpoint class. `make handoff`
writes the views for chip integration into `build/handoff/`: the sealed
GDS, the netlists with and without supplies, a LEF abstract, a SPEF and a
Liberty timing model for each of the slow, typical and fast corners, the
constraints of the three modes, the grid report at peak and the idle
figure. It stops when a report is missing or belongs to another layout,
which `make check_faults_handoff` shows. The integration notes are in
[doc/integration.rst](doc/integration.rst). The timing models cover the functional mode and leave out the
exceptions that end at a pin, so `spi_cs_n` must be treated as
asynchronous to `clk_core`. None of these run in CI.

The test inputs that the project writes, the bad inputs of its own checks,
stand in `tests/cases/`. No test file is taken from elsewhere, so there is
no `tests/fixtures/`.

The constraints do not limit the slew on clock paths, so no own clock-slew
check is needed, and the chip has no hierarchy, so there is no flat timing
across levels.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, the IHP SG13G2 kit under `$PDK_ROOT`, and the synthesis,
layout, simulation and equivalence tools named in [tools/](tools/README.rst),
with OpenROAD for pictures, Verilator for the sign-off bench, Python 3 and
Tcl. `.ci/install` checks them and installs the Debian packages.
