# Sargasso-XCH

Sargasso-XCH is an eight-channel time-correlation histogram processor for IHP
SG13G2. Two four-channel TDC front-ends deliver timestamped events over 12-bit
source-synchronous ports. The chip merges both streams in timestamp order,
and four pair engines histogram the delays from a start channel to a stop
channel into 512 bins of 32 bits, with a ring SRAM of recent stops and two
histogram SRAMs each. A daisy-chainable SPI interface configures the chip and
reads the histograms. The chip is one flat level with 64 pads and twelve
SRAMs. Release 5.0 is one layout in two speed grades, each judged by a
sign-off configuration with its own limits: a 133.3 MHz core clock with
100 MHz ports (`signoff/sargasso_xch.toml`), and a 150 MHz core clock with
112.5 MHz ports (`signoff/sargasso_xch_150.toml`). Its function, registers,
ID and pins are those of releases 3.1 and 4.0, at lower power.

![Routed layout](doc/layout_routed.png)

The picture is drawn by `make picture` from the final layout of release 5.0
and carries the SHA-256 sum of that DEF, and `make handoff` stops while it
shows another layout. The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the design review is in
[doc/design_review.rst](doc/design_review.rst), and the runs are recorded in
[runs/](runs/runs.rst).

## Status

Release 5.0 is a power recovery of release 4.0, re-spun from RTL in the
outline, pad ring, pins and both grades of 4.0.

- The project's power check breaks each window down by unit and by kind. On
  the 4.0 layout, clock tree and register clock pins were 73% of the
  standard-cell power at full load, most of it in engines that held or had
  nothing to do.
- More register words have clock gates of their own, with enables from
  registers where a load settles late, each FIFO arrival stamp has a gate on
  its write decode, and an idle engine's gate opens only for events of its
  own channels or while its ring holds stops. No latency changes.
- Standard-cell power at full load fell from 25.29 to 14.30 mW (57% of 4.0),
  with SRAMs from 28.57 to 17.43 mW, idle from 1.760 to 1.714 mW and the
  burst from 35.82 to 31.91 mW. The RTL was frozen at its first placement,
  which met every power target.
- The spare flops keep their own clock leaves, now tied low in their
  clusters, and a change that takes one starts only that flop's clock from a
  tap of the clock it needs, which the ECO scripts write (design review, J1).
- An own bench runs the 150 MHz grade at its clocks (J2), the merge and the
  readout stand where the data flow puts them (J3), and the integration notes
  give power by mode in both grades (J4).

From a clean checkout with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` built the 5.0 layout and ran the sign-off command
with the release bars in both grades and every own check, in 143
minutes: SIGNOFF PASS for the 150 MHz grade and for the 133.3 MHz grade (30
checks each), and every own check passed (commit 3dbd189). `make handoff`
there stopped on the idle report, whose reader took a new target line for a
window; with that reader mended (commit 37cfb39) it wrote every view of the
same layout ([runs/release_5_0.rst](runs/release_5_0.rst)). The landing
checks passed 7 of 7 at 292258e in 16.3 minutes beside the release run, and
at a88c414 in 16.2 minutes alone.

Open: the sign-off power figures, a fault of the command listed in
`signoff/pending`; SRAMs, pads and bond pads are black boxes in DRC and
LVS; mutants 4, 28, 91 and 98 survive the sign-off mutant check, and
`make formal_mutants` proves that their changes never reach a unit output
(verification plan, section 9); the ungated core clock has taps near the
control block alone, so only two spare clusters can take it.

The targets of the specification and of release 5.0, and what was measured
in the release runs of 4.0 and of 5.0 in each grade, are given below.
"Sign-off" is the sign-off command of that run, in the configuration of the
grade, and "own" the project's own checks of the same layout, run by `make
signoff` after it. Power is taken at the bench's clocks in both grades.

| Target | Limit | 4.0 (133.3 / 150 MHz) | 5.0, 133.3 MHz | 5.0, 150 MHz | Run |
|---|---|---|---|---|---|
| Core clock, func setup, slow corner | 7.5 ns (133.3 MHz) or 6.667 ns (150 MHz), slack >= 0 | +1.516 / +0.683 ns | +1.575 ns, TNS 0 | +0.742 ns, TNS 0 | sign-off |
| Hold, every mode and corner | slack >= 0 | +0.052 ns (fast) | +0.042 ns (fast) | +0.042 ns (fast) | sign-off |
| Scan shift and capture, setup | 40 ns, outputs 12 ns, inputs held 2 ns | +4.59 ns | +4.63 ns | +4.63 ns | sign-off |
| Throughput | 499 events per 1000 cycles, no loss | 499.98, 0 lost | 499.98, 0 lost | 499.98 at the bench's clocks; 499.95, 0 dropped at 150 / 112.5 MHz | sign-off bench; own, bench_fast_grade |
| Full-load standard-cell power (5.0) | 85% of 4.0, 21.50 mW | 25.294 mW | 14.302 mW (56.5%) | same check | own, check_idle_power |
| Full-load power with SRAMs (5.0) | 90% of 4.0, 25.71 mW | 28.569 mW | 17.431 mW (61.0%) | same check | own, check_idle_power |
| Idle power | 15% of full load; 5.0: not above 4.0's 1.760 mW | 1.760 mW (7.0%) | 1.714 mW (12.0%) | same check | own, check_idle_power |
| Burst power (5.0) | not above 4.0: 35.82 mW, 114.32 mW with SRAMs | 35.823, 114.319 mW | 31.914, 110.409 mW | same check | own, check_idle_power |
| Insertion delay | 3.5 ns from the pad | 2.502 ns | 2.707 ns | 2.707 ns | own, check_insertion |
| Core outline | square, 53% | 1,905.12 um, 53.36% | 1,905.12 um, 53.43% | same layout | own, check_utilization |
| Standard-cell area | 982,200 um2 (3.1 + 3%) | 964,753 um2 | 967,190 um2 | 967,190 um2 | sign-off |
| Static IR drop | 2% at 1.25 x the grade's peak (1.6% or 1.42% at the bench's peak) | 0.32% (126.9 mW) | 0.30% (120.3 mW) | 0.30% (120.3 mW, bench's peak) | sign-off |
| Current density | 70% of the LEF limit at 1.25 x the grade's peak | 57.6% / 64.8% | 45.3% (Metal1 rail) | 51.0% (x 1.40625) | own, check_current_density |
| Hold cells | 100 at SRAM inputs, 350 in all | 5 and 105 | 14 and 221 | same layout | own, check_hold_cells |
| Worst antenna ratio | 90% of the limit | 84.6% | 84.8% | same layout | own, check_antenna_margin |
| Spare plan | clusters within 150 um; each spare flop on a leaf of its own within 30 um | 14.4 um, below the gate of the spares | 15.8 um, leaf tied low | same layout | own, check_spares |
| DRC, LVS, antenna | clean | clean (extra DRC rules not run) | clean (extra DRC rules not run) | clean (extra DRC rules not run) | sign-off |
| Four-state outputs after reset | no unknown control output | RTL and final netlist | RTL and final netlist | same netlist | own, xcheck, xcheck-final |
| Scan shift through the final netlist | every chain | 4 chains, 9,390 flops | 4 chains, 9,390 flops | same netlist | own, scan-sim-final |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off |
| Coverage | 90% of lines and branches | 100%, 99.7% | 100%, 99.5% | 100%, 99.5% | sign-off |
| Cells | about 31,000 planned | 34,184, and 814 spare and tie cells | 33,588, and 814 spare and tie cells | same netlist | synthesis count |

The IR-drop figure includes SRAM current from the SRAMs' typical Liberty
tables and is an estimate. The sign-off command's power check counts the
clock-pin power of every scan flop twice, so its standard-cell power
(41.7 mW in the burst of 5.0, against 31.9 mW by the own
check) is high. That is listed as a fault of the command in
`signoff/pending`, and the idle ratio comes from the own check
([runs/power_engines.rst](runs/power_engines.rst)). The IR-drop and
current-density figures taken at the command's power err on the safe side.

## Test

```
make ci
```

runs the landing checks in two lanes side by side: the sign-off command's
lock, design, bench, coverage and mutant checks, and synthesis through
placement with its constraint, macro and supply checks, the equivalence
proof of the placed netlist, the floorplan and scan-target check, the bench
of the 150 MHz grade at its clocks, and the early sign-off run of both
grades on the placed design. It ends with a line `N passed, N failed`.

`make layout` builds the sealed, filled GDS of release 5.0 at the clocks of
the 150 MHz grade. `make signoff` runs the sign-off command on that layout in
both grades, each with its own configuration (`signoff/sargasso_xch_150.toml`
and `signoff/sargasso_xch.toml`), and then the project's own checks. The own
checks and what each reads are given below.

| Own check | Reads |
|---|---|
| scan-sim-final: scan shift through every chain | final netlist (`build/flow/final.v`) |
| xcheck: no control output unknown after reset | RTL, with the kit's cell models |
| xcheck-final: the same bench | final netlist, with the kit's cell models |
| check_utilization | final DEF |
| check_insertion: insertion delay per clock gate | final DEF and slow SPEF of the sign-off run |
| check_current_density: at 1.25 x the peak of the 133.3 MHz run | grid currents of the 133.3 MHz sign-off run |
| check_current_density_150: at 1.25 x 150 / 133.3 x the peak of the 150 MHz run | grid currents of the 150 MHz sign-off run |
| check_idle_power: idle against full load, power by unit and kind, the release 5.0 targets against 4.0 | final netlist under the bench, typical SPEF |
| check_hold_cells: hold cells by endpoint class, SRAM clock offsets against the plan | final DEF and the SPEF of each corner |
| check_antenna_margin: worst antenna ratio | final DEF |
| check_spares: every free cluster cell tied, 150 um reach, each spare flop on a leaf of its own within 30 um and tied low | final DEF |

From a clean checkout `make signoff SIGNOFF_FLAGS=--release` took
143 minutes on 8 cores, two whole sign-off runs among them. The
register clock gates make the Verilator bench slow (207 s for the twelve
runs of 5.0, 135 s on 4.0), which the bench, gate-level and mutant checks
repeat. `make check_faults_final` shows each own check failing on a bad
input. `make check_antenna_strict` runs a stricter copy of the kit's antenna
deck on the final GDS (about 30 minutes on one core, not part of `make
signoff`). `make check_power_placed` runs the power check on the placed
design with estimated wires, and `make unit_report` gives each unit's extent
and wire at a stage. `make eco_spare_trial` takes one spare flop on a copy of
the routed layout by metal alone and checks the base layers, the flop's
clock and, with `make eco_spare_trial_power`, the power with it running.
`make clock_report` gives the clock latency of every gate group, the SRAM
clock offsets at each corner, the hold cells by endpoint class and those on
the 100 worst setup paths. `make path_classes` sorts the worst setup paths of
a stage by cause. `make formal_mutants` runs the property checks of the
surviving mutants (about 30 seconds). `make handoff` writes the views of the
final layout for chip integration into `build/handoff/`: the sealed GDS, the
netlists with and without supplies, a LEF abstract, a SPEF of each of the
slow, typical and fast corners, and for each grade the constraints of the
three modes and a Liberty timing model at each corner, with the grid report
at peak, the idle figure and the list of the spare cells. It stops when a
report is missing or belongs to another layout, which `make
check_faults_handoff` shows. The integration notes are in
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

## Older releases

`make` on the main branch builds release 5.0. Each older release builds
from its own commit, for example in a worktree beside this checkout:

```
git worktree add ../sargasso-3.1 d9cd027
cd ../sargasso-3.1
make signoff
```

| Release | Commit | Build |
|---|---|---|
| 4.0, 150 MHz speed grade | 71e6bb7 | `make` for the layout, `make signoff` signs off both grades |
| 3.1, metal-only ECO on 3.0 | d9cd027 | `make signoff` builds 3.0, then the ECO of 3.1, and signs off both |
| 3.0 | c05d633 | `make` for the layout, `make signoff` |
| 2.1, ECO on 2.0 | c25eae3 | `make signoff` builds 2.0, then the ECO of 2.1, and signs off both |
| 2.0 | c6d1c3f | `make` for the layout, `make signoff` |
| 1.0, three pairs | 136496f | `make` for the layout, `make signoff` |

`git checkout` of the commit in a clone works as well. The limits and locked
files of each older release are those of its time, so its lock check passes
only against the lock of its own time. The rebuilds of older releases are
not part of CI.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, the IHP SG13G2 kit under `$PDK_ROOT`, and the synthesis,
layout, simulation and equivalence tools named in [tools/](tools/README.rst),
with OpenROAD for pictures, Verilator for the sign-off bench, Python 3, Tcl,
`patch`, and SBY, Yosys and the Z3 solver for the property checks of the
mutants. `.ci/install` checks what
CI uses and installs the Debian packages.
