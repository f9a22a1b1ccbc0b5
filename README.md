# Sargasso-XCH

Sargasso-XCH is an eight-channel time-correlation histogram processor for IHP
SG13G2, clocked at 133.3 MHz. Two four-channel TDC front-ends deliver
timestamped events over 12-bit, 100 MHz source-synchronous ports. The chip
merges both streams in timestamp order, and four pair engines histogram the
delays from a start channel to a stop channel into 512 bins of 32 bits, with
a ring SRAM of recent stops and two histogram SRAMs each. A daisy-chainable
SPI interface configures the chip and reads the histograms. The chip is one
flat level with 64 pads and twelve SRAMs.

![Routed layout](doc/layout_routed.png)

The picture is drawn by `make picture` from the final layout of release 2.0
and carries the SHA-256 sum of that DEF, and `make handoff` stops while it
shows another layout. The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the design review is in
[doc/design_review.rst](doc/design_review.rst), and the runs are recorded in
[runs/](runs/runs.rst).

## Status

Release 2.0 is commit c6d1c3f. It has the planned size, four pair
engines with twelve SRAMs, and a clock gate on every register word of 8 bits
or more with a load condition, below the block gates of release 1.0. With
those gates the chip synthesizes to 33,255 cells with four pairs and 26,841
with three, so the planned four pairs are built
([runs/register_gates.rst](runs/register_gates.rst)). The RTL was frozen
again for 2.0 and the core outline fixed at 1,905.12 um square in a
2,692 um die (7,246,864 um2), sized for 53% utilization (design
specification, section 5).

From a clean checkout with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` rebuilt the chip, ran the sign-off command with
the release bars, which ended in SIGNOFF PASS, and then every own check,
which passed. `make handoff` wrote every view and both reports on that
layout ([runs/release_2_0.rst](runs/release_2_0.rst)).

Open: the sign-off power figures, a fault of the command listed in
`signoff/pending`; SRAMs, pads and bond pads are black boxes in DRC and LVS;
and the SRAM input hold time (up to 1.38 ns at the slow corner) sets
1,038 of the 1,237 hold cells of 2.0. Clocking the SRAMs
early on purpose would cut them and was not tried; it is a later change.

Release 1.0 (three pairs, commit 136496f) still builds from its commit:
clone the repository, `git checkout 136496f`, and run `make signoff`. Its
limits file bounds the die area of the three-pair outline, which the
current lock no longer holds, so its lock check passes only against the
lock of its own time.

The targets of the specification and what was measured in the release run
are given below. "Sign-off" is the sign-off command of that run and "own"
the project's own checks of the same layout, run by `make signoff` after
it.

| Target | Limit | 1.0 (three pairs) | 2.0 (four pairs) | Run |
|---|---|---|---|---|
| Core clock, func setup, slow corner | 7.5 ns, slack >= 0 | +0.702 ns | +0.647 ns, TNS 0 | sign-off |
| Hold, every mode and corner | slack >= 0 | +0.044 ns (fast) | +0.043 ns (fast) | sign-off |
| Scan shift and capture, setup | 40 ns, outputs 12 ns, inputs held 2 ns | +4.89 ns | +4.39 ns | sign-off |
| Throughput | 499 events per 1000 cycles, no loss | 499.98, 0 lost | 499.98, 0 lost | sign-off bench, test=workload |
| Insertion delay | 3.5 ns from the pad | 2.191 ns | 2.243 ns | own, check_insertion |
| Core outline | square, 53% | 1,723.68 um, 53.17% | 1,905.12 um, 53.05% | own, check_utilization |
| Static IR drop | 2% at 1.25 x peak (1.6% at peak) | 0.33% (112.0 mW) | 0.32% (126.8 mW) | sign-off |
| Current density | 70% of the LEF limit at 1.25 x peak | 44.9% | 53.0% (Metal1 rail) | own, check_current_density |
| Idle power | 15% of full-load standard-cell power | 5.6% (1.99 of 35.67 mW) | 6.3% (1.58 of 24.97 mW) | own, check_idle_power |
| DRC, LVS, antenna | clean | clean | clean (the kit's extra DRC rules not run) | sign-off |
| Scan shift through the final netlist | every chain | 4 chains, 7,692 flops | 4 chains, 9,388 flops | own, scan-sim-final |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | 27 of 30, 18 of 20 | sign-off |
| Coverage | 90% of lines and branches | 100%, 99.5% | 100%, 99.7% | sign-off |
| Cells | about 31,000 planned | 36,552 | 33,255 | synthesis count |

The IR-drop figure includes SRAM current from the SRAMs' typical Liberty
tables and is an estimate. The sign-off command's power check counts the
clock-pin power of every scan flop twice, so its standard-cell power
(48.2 mW in the burst, against 35.5 mW by the own
check) is high. That is listed as a fault of the command in
`signoff/pending`, and the idle ratio comes from the own check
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
current density and idle power. From a clean checkout it took 71 minutes
on 8 cores for release 2.0 (synthesis to GDS, the sign-off run with the
release bars and the own checks), where 1.0 took 64. The register clock
gates make the Verilator bench about four times slower (145 s for the
twelve runs), which the bench, gate-level and mutant checks repeat. `make check_faults_final` shows each own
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
