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

The picture is drawn by `make picture` from the final layout of release 3.1
and carries the SHA-256 sum of that DEF, and `make handoff` stops while it
shows another layout. The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the design review is in
[doc/design_review.rst](doc/design_review.rst), and the runs are recorded in
[runs/](runs/runs.rst).

## Status

Release 3.1 is commit d9cd027. It is a metal-only functional ECO on the
routed layout of release 3.0, built from its spare cells:

- `status[0]` is high while RUN is set and after a stop until the drain of
  that acquisition ends. Histogram reads, writes and clears while stopped no
  longer pulse it. Both status pins are registers on the free core clock and
  follow their STATUS conditions one core cycle later, and ID reads
  0x58434803 (interface specification, section 2).
- The RTL, model, testbench and constraint changes are patches in `eco/`,
  which `make` applies to a copy. `make` rebuilds release 3.0 from its
  sources, checks its final DEF against the release sum (f32bdbf4fe9a8b5f),
  maps the patched netlist onto spare cells (two MUX2 gates and two flops of
  clusters 35 and 45) and routes the 18 changed nets with every cell of 3.0
  in place (design specification, section 13). The ECO's own sign-off
  configuration proves the base layers, ports, pins, outline and clock tree
  unchanged: 0 cells added, removed, moved or resized, 19 nets rerouted.
- In functional mode, each scan-data pin fed from another clock domain (six
  lockup latches, the SPI output flop and a scan-in pad) now has a crossing
  bound in place of related-clock timing. The limiting functional path is a
  data path again, at +0.924 ns (design review, H1).

From a clean checkout with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` rebuilt 3.0 to its release DEF, built the ECO and
ran the sign-off command with the release bars on both configurations and
every own check on the 3.1 layout in 136 minutes: SIGNOFF PASS for 3.0 (30
checks) and for the ECO (31 checks), and every own check passed. `make
handoff` then wrote every view of the 3.1 layout
([runs/release_3_1.rst](runs/release_3_1.rst)). The CI run of the release
commit passed.

Open: the full-load standard-cell power is
25.040 mW against the 24.998 mW of 2.1, a goal of release 3.0 that stays
missed, because the clock wire of the SRAM branches that causes it (design
review, H3) cannot move in a metal-only change, and the two status registers
add 0.016 mW; the spare flop of `status[1]` hangs 188 um from its clock
leaf buffer, which gives its clock pin the design's worst clock slew (74.9
ps against 150 ps); the delay cell `hold_end16929` stays in the base layers
with no functional check to serve; the spare plan takes 1.8% of the cells,
not 1%; the sign-off power figures, a fault of the command listed in
`signoff/pending`; SRAMs, pads and bond pads are black boxes in DRC and LVS;
mutants 4, 6, 25 and 95 survive the sign-off mutant check, and `make
formal_mutants` proves that their changes never reach a unit output
(verification plan, section 9). The DRAIN pulses on `status[0]` that 2.1
and 3.0 listed are gone in 3.1.

Each release builds from its commit. For release 3.0, clone the repository,
`git checkout c05d633`, and run `make signoff`; for release 2.1 (an ECO on
2.0), check out c25eae3; for release 2.0, c6d1c3f; for release 1.0 (three
pairs), 136496f. The limits and locked files of each older release are those
of its time, so its lock check passes only against the lock of its own time.

The targets of the specification and what was measured in the release runs
of 3.0 and 3.1 are given below. "Sign-off" is the sign-off command of that
run and "own" the project's own checks of the same layout, run by `make
signoff` after it.

| Target | Limit | 3.0 | 3.1 | Run |
|---|---|---|---|---|
| Core clock, func setup, slow corner | 7.5 ns, slack >= 0 (goal of 3.1: >= +0.913) | +0.913 ns, TNS 0 | +0.924 ns, TNS 0 | sign-off |
| Hold, every mode and corner | slack >= 0 | +0.048 ns (fast) | +0.048 ns (fast) | sign-off |
| Scan shift and capture, setup | 40 ns, outputs 12 ns, inputs held 2 ns | +3.14 ns | +4.30 ns | sign-off |
| Throughput | 499 events per 1000 cycles, no loss | 499.98, 0 lost | 499.98, 0 lost | sign-off bench, test=workload |
| Insertion delay | 3.5 ns from the pad | 2.492 ns | 2.492 ns | own, check_insertion |
| Core outline | square, 53% | 1,905.12 um, 53.06% | 1,905.12 um, 53.06% | own, check_utilization |
| Standard-cell area | 3.1: that of 3.0 | 953,601 um2, spares 10,070 um2 of it | 953,601 um2 | sign-off |
| Base layers (3.1) | 0 cells added, removed, moved or resized | -- | 0, 0, 0, 0; 19 nets rerouted | sign-off, frozen |
| Static IR drop | 2% at 1.25 x peak (1.6% at peak) | 0.33% (126.7 mW) | 0.33% (126.7 mW) | sign-off |
| Current density | 70% of the LEF limit at 1.25 x peak | 53.0% (Metal1 rail) | 53.1% (Metal1 rail) | own, check_current_density |
| Idle power | 15% of full-load standard-cell power | 6.3% (1.57 of 25.02 mW) | 6.4% (1.59 of 25.04 mW) | own, check_idle_power |
| Hold cells | 3.0: 100 at SRAM inputs, 350 in all | 8 and 128 | 8 and 128 | own, check_hold_cells |
| Worst antenna ratio | 3.0: 90% of the limit | 84.8% | 84.8% | own, check_antenna_margin |
| DRC, LVS, antenna | clean | clean (extra DRC rules not run) | clean (extra DRC rules not run) | sign-off |
| Four-state outputs after reset | no unknown control output | RTL and final netlist | RTL and final netlist | own, xcheck, xcheck-final |
| Scan shift through the final netlist | every chain | 4 chains, 9,388 flops | 4 chains, 9,388 flops | own, scan-sim-final |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | sign-off |
| Coverage | 90% of lines and branches | 100%, 99.7% | 100%, 99.7% | sign-off |
| Cells | about 31,000 planned | 33,197, and 814 spare and tie cells | the same, 4 spare cells taken | synthesis count |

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
the placed design. For release 3.1 it also applies the patches of `eco/`,
synthesizes the patched copy, runs the bench on it and the early run on its
netlist. It ends with a line `N passed, N failed`.

`make layout` builds the sealed, filled GDS of release 3.0, and `make
eco_layout` the ECO of release 3.1 on it (`build/eco/`). `make signoff` runs
the sign-off command on both, each with its own configuration
(`signoff/sargasso_xch.toml` and `signoff/sargasso_xch_eco.toml`), and then
the project's own checks of the 3.1 layout. The own checks and what each
reads are given below.

| Own check | Reads |
|---|---|
| scan-sim-final: scan shift through every chain | final netlist (`build/eco/flow/final.v`) |
| xcheck: no control output unknown after reset | RTL, with the kit's cell models |
| xcheck-final: the same bench | final netlist, with the kit's cell models |
| check_utilization | final DEF |
| check_insertion: insertion delay per clock gate | final DEF and slow SPEF of the sign-off run |
| check_current_density | grid currents of the sign-off run |
| check_idle_power | final netlist under the bench, typical SPEF |
| check_hold_cells: hold cells by endpoint class, SRAM clock offsets against the plan | final DEF and the SPEF of each corner |
| check_antenna_margin: worst antenna ratio | final DEF |
| check_spares: every free cluster cell tied, 150 um reach, cells taken by the ECO listed | final DEF and `build/eco/spares_taken.txt` |

From a clean checkout `make signoff SIGNOFF_FLAGS=--release` took
136 minutes on 8 cores, two whole sign-off runs among them. The register
clock gates make the Verilator bench about four times slower (about 150 s
for the twelve runs), which the bench, gate-level and mutant checks repeat.
`make check_faults_eco` shows the start-sum check and the patch copy
failing on a bad input. `make check_faults_final` shows each
own check failing on a bad input. `make check_antenna_strict` runs a
stricter copy of the kit's antenna deck on the final GDS (about 35 minutes
on one core, not part of `make signoff`). `make clock_report` gives the
clock latency of every gate group, the SRAM clock offsets at each corner,
the hold cells by endpoint class and those on the 100 worst setup paths.
`make formal_mutants` runs the property checks of the surviving mutants
(about 3 minutes). `make handoff` writes the views of the final layout of
3.1 for chip integration into `build/handoff/`: the sealed GDS, the netlists with
and without supplies, a LEF abstract, a SPEF and a Liberty timing model for
each of the slow, typical and fast corners, the constraints of the three
modes, the grid report at peak, the idle figure and the list of the spare
cells that stay free. It stops when a report is missing or belongs to another layout, which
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
