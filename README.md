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

The picture is drawn by `make picture` from the final layout of release 3.0
and carries the SHA-256 sum of that DEF, and `make handoff` stops while it
shows another layout. The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the design review is in
[doc/design_review.rst](doc/design_review.rst), and the runs are recorded in
[runs/](runs/runs.rst).

## Status

Release 3.0 is commit c05d633. It has the function, pins, pads, outline and ID
(0x58434802) of release 2.1, rebuilt from the RTL, in which the `status[0]`
decode of 2.1 now stands. The re-spin recovers what the balanced clock tree
cost at the SRAMs and leaves room for the next change:

- The twelve SRAM clock pins are scheduled early, each fed by a leaf buffer
  from the first tree buffer below its block gate, about 0.9 ns (slow) and
  0.37 ns (fast) before the registers of the same gate (design specification,
  section 7.3). `make clock_report` measures the offset of each SRAM at each
  corner and fails below the plan.
- Hold is repaired at the pins of the endpoints that miss, with a hold ECO on
  the extracted routed database for the last ones (section 7.4). The layout
  has 128 hold cells, 8 of them at SRAM inputs, where 2.1 had 1,237 and
  1,038.
- 74 clusters of spare cells (NAND2, NOR2, inverter, buffer, MUX2, XOR2,
  AOI21 and a resettable flop) stand over the standard-cell rows, every row
  within 150 um of one, so that the next functional change can be made in
  the metal layers alone (section 12). The hand-off lists them.
- Antenna ratios stay below 85% of their limit (2.1: 99.7%).

From a clean checkout with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` ran synthesis to GDS, the sign-off command with the
release bars and every own check in 71 minutes: SIGNOFF PASS with 30 checks
passed, and every own check passed
([runs/release_3_0.rst](runs/release_3_0.rst)). The CI run of the release
commit passed.

Open: the sign-off power figures, a fault of the command listed in
`signoff/pending`; SRAMs, pads and bond pads are black boxes in DRC and LVS;
`status[0]` shows the DRAIN bit's pulses of up to three core cycles after
each histogram access and at the end of each clear (interface specification,
section 3.2, and verification plan, section 8), which the locked testbench of
2.1 fixes for this release; mutants 4, 6, 25 and 95 survive the sign-off
mutant check, and `make formal_mutants` proves that their changes never reach
a unit output (verification plan, section 9); one hold cell lies on the 100
worst functional setup paths at the slow corner, at the scan-data pin of the
flop that one of those paths ends at; the spare plan takes 1.8% of the cells,
not 1%, because each bank channel needs clusters of its own; the full-load
standard-cell power of 3.0 is 25.024 mW against the 24.998 mW of 2.1 (0.1%
over the re-spin's goal of no more than 2.1, with the clock wires of the SRAM
branches as the likely cause, and no second attempt was made in this
release); and the ECO
scripts that built 2.1 add base-layer cells and do not yet map a change onto
the spare cells.

Each release builds from its commit. For release 2.1 (an ECO on 2.0), clone
the repository, `git checkout c25eae3`, and run `make signoff`; for release
2.0, check out c6d1c3f; for release 1.0 (three pairs), 136496f. The limits
and locked files of each older release are those of its time, so its lock
check passes only against the lock of its own time.

The targets of the specification and what was measured in the release runs
of 2.1 and 3.0 are given below. "Sign-off" is the sign-off command of that
run and "own" the project's own checks of the same layout, run by `make
signoff` after it.

| Target | Limit | 2.1 | 3.0 | Run |
|---|---|---|---|---|
| Core clock, func setup, slow corner | 7.5 ns, slack >= 0 (goal of 3.0: >= +0.647) | +0.647 ns, TNS 0 | +0.913 ns, TNS 0 | sign-off |
| Hold, every mode and corner | slack >= 0 | +0.043 ns (fast) | +0.048 ns (fast) | sign-off |
| Scan shift and capture, setup | 40 ns, outputs 12 ns, inputs held 2 ns | +1.98 ns | +3.14 ns | sign-off |
| Throughput | 499 events per 1000 cycles, no loss | 499.98, 0 lost | 499.98, 0 lost | sign-off bench, test=workload |
| Insertion delay | 3.5 ns from the pad | 2.251 ns | 2.492 ns | own, check_insertion |
| Core outline | square, 53% | 1,905.12 um, 53.09% | 1,905.12 um, 53.06% | own, check_utilization |
| Standard-cell area | below 2.1 (goal of 3.0) | 954,763 um2 | 953,601 um2, spares 10,070 um2 of it | sign-off |
| Static IR drop | 2% at 1.25 x peak (1.6% at peak) | 0.32% (126.8 mW) | 0.33% (126.7 mW) | sign-off |
| Current density | 70% of the LEF limit at 1.25 x peak | 53.0% (Metal1 rail) | 53.0% (Metal1 rail) | own, check_current_density |
| Idle power | 15% of full-load standard-cell power | 6.3% (1.58 of 25.00 mW) | 6.3% (1.57 of 25.02 mW) | own, check_idle_power |
| Hold cells | 3.0: 100 at SRAM inputs, 350 in all | 1,038 and 1,237 | 8 and 128 | own, check_hold_cells |
| Worst antenna ratio | 3.0: 90% of the limit | 99.7% | 84.8% | own, check_antenna_margin |
| DRC, LVS, antenna | clean | clean (extra DRC rules not run) | clean (extra DRC rules not run) | sign-off |
| Four-state outputs after reset | no unknown control output | RTL and final netlist | RTL and final netlist | own, xcheck, xcheck-final |
| Scan shift through the final netlist | every chain | 4 chains, 9,388 flops | 4 chains, 9,388 flops | own, scan-sim-final |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | sign-off |
| Coverage | 90% of lines and branches | 100%, 99.7% | 100%, 99.7% | sign-off |
| Cells | about 31,000 planned | 33,255 + 209 - 65 (ECO) | 33,197, and 814 spare and tie cells | synthesis count |

The IR-drop figure includes SRAM current from the SRAMs' typical Liberty
tables and is an estimate. The sign-off command's power check counts the
clock-pin power of every scan flop twice, so its standard-cell power
(48.1 mW in the burst of 3.0, against 35.5 mW by the own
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

`make layout` builds the sealed, filled GDS, and `make signoff` runs the
sign-off command on it and then the project's own checks of the same
layout. The own checks and what each reads are given below.

| Own check | Reads |
|---|---|
| scan-sim-final: scan shift through every chain | final netlist (`build/flow/final.v`) |
| xcheck: no control output unknown after reset | RTL, with the kit's cell models |
| xcheck-final: the same bench | final netlist, with the kit's cell models |
| check_utilization | final DEF |
| check_insertion: insertion delay per clock gate | final DEF and slow SPEF of the sign-off run |
| check_current_density | grid currents of the sign-off run |
| check_idle_power | final netlist under the bench, typical SPEF |
| check_hold_cells: hold cells by endpoint class, SRAM clock offsets against the plan | final DEF and the SPEF of each corner |
| check_antenna_margin: worst antenna ratio | final DEF |
| check_spares: every cluster whole and tied, 150 um reach | final DEF |

From a clean checkout `make signoff SIGNOFF_FLAGS=--release` took
71 minutes on 8 cores. The register clock gates make the Verilator bench
about four times slower (about 140 s for the twelve runs), which the bench,
gate-level and mutant checks repeat. `make check_faults_final` shows each
own check failing on a bad input. `make check_antenna_strict` runs a
stricter copy of the kit's antenna deck on the final GDS (about 35 minutes
on one core, not part of `make signoff`). `make clock_report` gives the
clock latency of every gate group, the SRAM clock offsets at each corner,
the hold cells by endpoint class and those on the 100 worst setup paths.
`make formal_mutants` runs the property checks of the surviving mutants
(about 3 minutes). `make handoff` writes the views of the final layout for
chip integration into `build/handoff/`: the sealed GDS, the netlists with
and without supplies, a LEF abstract, a SPEF and a Liberty timing model for
each of the slow, typical and fast corners, the constraints of the three
modes, the grid report at peak, the idle figure and the list of spare
cells. It stops when a report is missing or belongs to another layout, which
`make check_faults_handoff` shows. The integration notes are in
[doc/integration.rst](doc/integration.rst). The timing models cover the
functional mode and leave out the exceptions that end at a pin, so
`spi_cs_n` must be treated as asynchronous to `clk_core`. None of these run
in CI.

The test inputs that the project writes, the bad inputs of its own checks
and the mutant patches of the property checks, stand in `tests/cases/`. No
test file is taken from elsewhere, so there is no `tests/fixtures/`.

The constraints do not limit the slew on clock paths, so no own clock-slew
check is needed, and the chip has no hierarchy, so there is no flat timing
across levels.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, the IHP SG13G2 kit under `$PDK_ROOT`, and the synthesis,
layout, simulation and equivalence tools named in [tools/](tools/README.rst),
with OpenROAD for pictures, Verilator for the sign-off bench, Python 3, Tcl,
`patch`, and SBY, Yosys and the Z3 solver for the property checks of the
mutants. `.ci/install` checks what
CI uses and installs the Debian packages.
