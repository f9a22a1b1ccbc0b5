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

The picture is drawn by `make picture` from the final layout of release 2.1
and carries the SHA-256 sum of that DEF, and `make handoff` stops while it
shows another layout. The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the design review is in
[doc/design_review.rst](doc/design_review.rst), and the runs are recorded in
[runs/](runs/runs.rst).

## Status

Release 2.1 is commit c25eae3. It is a functional ECO on the routed layout of
release 2.0. `status[0]` is high while STATUS.RUN or STATUS.DRAIN is set, so
that after a stop the host can wait on the pin until the engines have
drained, and the ID register reads 0x58434802. The RTL, constraints and flow
scripts of 2.0 stay frozen. `make` rebuilds the final database of 2.0, checks
that its DEF is that of release 2.0 (SHA-256 30a8b008fd8456af), applies the
patches in [eco/](eco/) to a copy of the sources, synthesizes the copy and
runs the ECO script [flow/eco.tcl](flow/eco.tcl) on the database of 2.0. The
ECO adds 209 cells (109 gates copied from the resynthesized netlist and 100
buffers on the nets of 2.0 that they read) and sweeps 65 gates of the
replaced cones, with every other cell, the pins, the outline and the clock
tree unchanged (design specification, section 11, and
[runs/eco_release_2_1.rst](runs/eco_release_2_1.rst)). The ECO has its own
sign-off configuration, `signoff/sargasso_xch_eco.toml`, with the same
limits and a `[frozen]` table whose start is the final DEF of 2.0.

From a clean checkout with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` rebuilt release 2.0, whose final DEF was that of
release 2.0 byte for byte, built the ECO, and ran the sign-off command with
the release bars on both configurations. Both ended in SIGNOFF PASS (30
checks passed for 2.0 and 31 for the ECO), and every own check of the ECO
layout passed ([runs/release_2_1.rst](runs/release_2_1.rst)). The CI run of
the release commit passed (8 checks).

Release 2.0 (commit c6d1c3f) has the planned size, four pair engines with
twelve SRAMs and a clock gate on every register word with a load condition
([runs/release_2_0.rst](runs/release_2_0.rst)). Its core outline was fixed at
1,905.12 um square in a 2,692 um die (7,246,864 um2), sized for 53%
utilization (design specification, section 5), and release 2.1 keeps it.

Open: the sign-off power figures, a fault of the command listed in
`signoff/pending`; SRAMs, pads and bond pads are black boxes in DRC and LVS;
the SRAM input hold time (up to 1.38 ns at the slow corner) sets 1,038 of the
1,237 hold cells, and clocking the SRAMs early on purpose was not tried;
mutants 4, 6, 25 and 95 survive because their changes never reach a pin; and
`status[0]` shows the DRAIN bit's pulses of up to three core cycles after
each histogram access and at the end of each clear, which STATUS never shows
(interface specification, section 3.2, and verification plan, section 8).

Each release builds from its commit. For release 2.0, clone the repository,
`git checkout c6d1c3f`, and run `make signoff`; a checkout of 2.1 also
rebuilds the database of 2.0 with `make layout`, byte for byte. For release
1.0 (three pairs), check out 136496f. The limits file of each older release
lacks the goals that the lock took later, so its lock check passes only
against the lock of its own time.

The targets of the specification and what was measured in the release runs
of 2.0 and 2.1 are given below. "Sign-off" is the sign-off command of that
run (for 2.1, the ECO configuration) and "own" the project's own checks of
the same layout, run by `make signoff` after it.

| Target | Limit | 2.0 | 2.1 (ECO) | Run |
|---|---|---|---|---|
| Core clock, func setup, slow corner | 7.5 ns, slack >= 0 | +0.647 ns, TNS 0 | +0.647 ns, TNS 0 | sign-off |
| Hold, every mode and corner | slack >= 0 | +0.043 ns (fast) | +0.043 ns (fast) | sign-off |
| Scan shift and capture, setup | 40 ns, outputs 12 ns, inputs held 2 ns | +4.39 ns | +1.98 ns (`status[0]`) | sign-off |
| Throughput | 499 events per 1000 cycles, no loss | 499.98, 0 lost | 499.98, 0 lost | sign-off bench, test=workload |
| Insertion delay | 3.5 ns from the pad | 2.243 ns | 2.251 ns | own, check_insertion |
| Core outline | square, 53% | 1,905.12 um, 53.05% | 1,905.12 um, 53.09% | own, check_utilization |
| Static IR drop | 2% at 1.25 x peak (1.6% at peak) | 0.32% (126.8 mW) | 0.32% (126.8 mW) | sign-off |
| Current density | 70% of the LEF limit at 1.25 x peak | 53.0% (Metal1 rail) | 53.0% (Metal1 rail) | own, check_current_density |
| Idle power | 15% of full-load standard-cell power | 6.3% (1.58 of 24.97 mW) | 6.3% (1.58 of 25.00 mW) | own, check_idle_power |
| DRC, LVS, antenna | clean | clean (the kit's extra DRC rules not run) | clean (extra DRC rules not run); strict antenna deck: no marker | sign-off |
| Four-state outputs after reset | no unknown control output | RTL | RTL and final netlist | own, xcheck, xcheck-final |
| Scan shift through the final netlist | every chain | 4 chains, 9,388 flops | 4 chains, 9,388 flops | own, scan-sim-final |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | 27 of 30, 19 of 20 | sign-off |
| Coverage | 90% of lines and branches | 100%, 99.7% | 100%, 99.7% | sign-off |
| Cells | about 31,000 planned | 33,255 | 33,255 + 209 - 65 (ECO) | synthesis count, ECO |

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
the placed design. For the ECO of release 2.1 it applies the patches to a
copy and synthesizes it, runs the patched bench, and runs the early sign-off
on the synthesized netlist of the copy. The layout ECO itself needs the
routed database of 2.0, which CI does not build. It ends with a line
`N passed, N failed`.

`make layout` builds the sealed, filled GDS of release 2.0, and `make
eco_layout` the ECO of release 2.1 on it, in `build/eco/flow/`. `make
signoff` runs the sign-off command on both configurations, one after the
other, and then the project's own checks of the ECO layout. The own checks
and the netlist or layout that each reads are given below.

| Own check | Reads |
|---|---|
| scan-sim-final: scan shift through every chain | final netlist of the ECO (`build/eco/flow/final.v`) |
| xcheck: no control output unknown after reset | patched RTL, with the kit's cell models |
| xcheck-final: the same bench | final netlist of the ECO, with the kit's cell models |
| check_utilization | final DEF of the ECO |
| check_insertion: insertion delay per clock gate | final DEF and slow SPEF of the ECO's sign-off run |
| check_current_density | grid currents of the ECO's sign-off run |
| check_idle_power | final netlist of the ECO under the patched bench, typical SPEF |

From a clean checkout `make signoff SIGNOFF_FLAGS=--release` took 133
minutes on 8 cores for release 2.1 (both layouts, both sign-off runs and the
own checks), where release 2.0 alone took 71. The register clock gates make the Verilator bench about four
times slower (about 160 s for the twelve runs), which the bench, gate-level
and mutant checks repeat. `make check_faults_final` shows each own check
failing on a bad input, and `make check_faults_eco` the start check and the
patch copy. `make check_antenna_strict` runs a stricter copy of the kit's
antenna deck on the final GDS (35 minutes on one core, not part of `make
signoff`). `make clock_report` gives the clock latency of every gate group
and the hold cells by endpoint class. `make handoff` writes the views of the
ECO layout for chip integration into `build/handoff/`: the sealed GDS, the
netlists with and without supplies, a LEF abstract, a SPEF and a Liberty
timing model for each of the slow, typical and fast corners, the
constraints of the three modes, the grid report at peak and the idle
figure. It stops when a report is missing or belongs to another layout,
which `make check_faults_handoff` shows. The integration notes are in
[doc/integration.rst](doc/integration.rst). The timing models cover the
functional mode and leave out the exceptions that end at a pin, so
`spi_cs_n` must be treated as asynchronous to `clk_core`. None of these
run in CI.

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
with OpenROAD for pictures, Verilator for the sign-off bench, Python 3, Tcl,
`patch` and, for the ECO's proofs, the Z3 solver. `.ci/install` checks what
CI uses and installs the Debian packages.
