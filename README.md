# Outwash-CPR

Outwash-CPR is the blind carrier and frequency recovery block of a
coherent receiver DSP for DP-QPSK at 36 GBd. Each cycle of its 1.125 GHz
clock it takes 32 symbols of 4-bit I/Q from the equalizer, estimates the
carrier phase by the fourth-power method over a sliding window of 64-symbol
blocks, tracks the frequency offset with a PI loop and a 20-bit NCO, and
returns the 32 symbols derotated as 6-bit I/Q to the FEC, 44 cycles later.
It is hardened as one flat ASAP7 macro, `outwash_cpr`, 186.624 by
118.260 um with six register file macros; the chip carries eight
instances.

![Final layout by unit](runs/outwash_cpr_units.png)

The picture is the final layout of run `full6`, drawn by
`scripts/layout_units.py` (`make units-picture`) with the supply straps
left out, the six register files outlined and the standard cells coloured
by unit. The west band holds the input flops, sector decoders, vectors and
the first tree levels, with the lane groups' ramps among them. The centre
band holds the symbol RAMs in two columns, with the CORDIC, the window,
the loop and the sum and estimate RAMs between them and the ring at the
north end, and the CORDIC reaches west to the edge at mid height. The
derotator slices fill the east half, ahead of the FEC pins on the east
edge (specification, section 11).

## Status

Run `full7` is the design on main and the layout of release 1.0.2. It was
built once, uninterrupted, from a fresh clone with an empty build folder by
`make signoff RECORD=1` (`runs/runs.rst`, section 2.29). Its sign-off run
ended in **SIGNOFF PASS** (29 checks passed, lock among them; not
applicable: frozen, antenna, rebuilt, levels, and record, since the run
wrote `runs/signoff.csv`), and every check of the project passed after it.
Run `full7` has the flow inputs of run `full6` (release 1.0.1) and
repeated every figure of its sign-off record.

Release 1.0.2 changes the documents and the reset runs only (record
2.28). `rst_n` must be held low for at least 40 ns whenever both resets
are asserted, rising at least 35 ns after `ring_rst_n` falls
(specification, section 10.2; interface, section 5.2), because with 30 ns
the main domain could leave reset on the ring's stale send register. The
runs that apply both resets at their minimum lengths now hold `rst_n` for
40 ns. The interface's rules for a reset's acting edge, the update and
status timing, the ring clock and the recovery after a scan test now
match the specification, and the scale of `fec_data` is given once
(specification, section 8.3). The RTL, constraints and flow are release
1.0.1's.

Run `full6` changed three things against release 1.0 (run `full5`). The M8
and M9 straps are 1.6 um wide with 1.1 um gaps, so that every gap meets
the kit's spacing beside a wide strap (specification, section 11.1;
record 2.25). The ECO runs `repair_design` on placement estimates on every
round (record 2.23). The Liberty views are written for each mode and
corner as a late and an early file, and `make views` fails when one reads
better than flat timing (integration notes, section 1.1; record 2.21).
Power is also given at FF (integration notes, section 7; record 2.24).

## Targets and results

The following table compares each target of the specification with the
measured figure and the run that gave it. Sign-off figures are from the
run of `make signoff RECORD=1` on run `full7` at commit 1895487.

| Target                                   | Limit                    | Measured                                   | Run                               |
|------------------------------------------|--------------------------|--------------------------------------------|-----------------------------------|
| Throughput                               | 32 symbols a cycle       | 32                                         | signoff bench, `workload`         |
| Input-to-output latency                  | at most 44, same in every run | 44 in all twelve runs, RTL and both netlists | signoff bench, gatesim and goals |
| Frequency loop latency                   | at most 24 cycles        | 21 (22 in the budget table's count)        | `make check-loop-latency`, `full7` |
| Bench lines, branches                    | 90%, 90%                 | 100%, 99.6% (226 of 227)                   | signoff coverage, `full7`         |
| Mutants caught                           | 85% of 30, 70% of 20     | 28 of 30, 19 of 20                         | signoff mutants, `full7`          |
| Main clock setup at SS, OCV 5%           | 889 ps, slack >= 0       | +21.2 ps, extracted                        | signoff, `full7`                  |
| Placed timing before repair              | WNS no worse than -44 ps | -39.5 ps, TNS -0.67 ns                     | `full7`, `3_place.odb`            |
| Hold at SS, TT and FF                    | slack >= 0               | +9.7 ps (at FF)                            | signoff, `full7`                  |
| Port register skew                       | 5% of the period         | 32.8 ps (limit 44.45)                      | signoff, `full7`                  |
| Clock-pin slew at TT                     | at most 60 ps            | 43.2 ps                                    | signoff, `full7`                  |
| Static IR drop                           | 3% a rail                | 2.32% on VDD, 2.61% on VSS                 | signoff, `full7`                  |
| DRC, LVS                                 | clean                    | pass, pass; no M8.S.8 or M9.S.8 marker     | signoff, `full7`                  |
| Die area (frozen outline)                | at most 22,070.2 um2     | 22,070.2 um2 (186.624 x 118.260 um)        | signoff goals, `full7`            |
| Standard cells                           | about 50,000 planned; corrected to about 86,000 (specification, section 12.3) | **85,564** after routing and ECO | signoff placement, `full7` |
| Utilization of the frozen core           | 53% at the start         | Sized at 52.9% at the freeze (run `full2`); run `full7` fills 57.1% of the core of 182.304 x 113.940 um, register files included | signoff placement, `full7` |
| Clock-gated flops                        | at least 90%             | 95.6%                                      | `make check-netlist`, `full7`     |
| SLVT share                               | at most 32%              | 13.0% of standard cells                    | `make check-netlist`, `full7`     |
| Idle standard-cell power                 | at most 15% of full load | 7.1% (3.42 of 48.36 mW, TT)                | `make power-ratios`, `full7`      |
| Half-load standard-cell power            | at most 65% of full load | 57.5% (27.79 mW, TT)                       | `make power-ratios`, `full7`      |
| Scan chains                              | 17, synchronisers out    | 17 chains of 5,404 flops, flush and pattern pass | `make scan-sim`, `full7`    |
| Control outputs after reset              | known                    | known in 461 + 562 + 562 samples, 3 release orders | `make reset-sim`, `full7`  |

Register file power and the IR drop rest on the register files' planning
figures (2.0 and 1.0 mW a macro) and typical-only view, so they are
estimates. The timing of paths into and out of the register files
rests on their typical view (0.7 V, 25 C), which the constraints derate
by 1.10 late and 0.90 early at SS and FF, so it is an estimate as well.
Sign-off's power figure (95.0 mW) counts the register files'
placeholder Liberty as well as the planning figures. The chip's budget
should use 76.2 mW an instance at FF, or 58.4 mW at TT (integration notes,
section 7).

## Closed and open

Closed for release 1.0.2 on run `full7`:

- `rst_n` is held low for at least 40 ns whenever both resets are
  asserted, rising at least 35 ns after `ring_rst_n` falls, so the main
  domain never leaves reset on the ring's stale send register
  (specification, section 10.2). `resets_both` and `make reset-sim` apply
  both resets at these lengths.
- The interface's acting edge of a reset, update timing, status request
  timing, ring clock rule and recovery after a scan test agree with the
  specification's register-level description, and the scale of
  `fec_data` is given once, in specification section 8.3.
- The timing of paths into and out of the register files is marked as an
  estimate, beside the power and IR drop.

Closed for release 1.0.1 on run `full6`:

- The Liberty views are written for each mode and corner, func and shift
  at SS and FF, each as a late and an early file from the mode's own SDC
  view, with scripted margins for the block's derates, the transitions at
  its pins and the reset bounds. `make views` fails when any port group,
  check, corner or mode reads more than 1 ps better than flat timing or,
  without a cause in the integration notes, more than 30 ps worse. Run
  `full6` gives 0 misses over 80 rows (worst 16.9 ps pessimistic), and the
  same check gives 68 misses on release 1.0's views (record 2.21).
- The M8 and M9 straps are 1.6 um wide with 1.1 um gaps, so every gap
  meets the kit's 1.0 um beside a wide strap (specification, section
  11.1). Sign-off's DRC lists no M8.S.8 or M9.S.8 marker, and neither did
  two further draws of 46 windows each. The IR run's feed points are
  written from the layout and held to it by a project check.
- The ECO runs `repair_design` on every round, on placement estimates,
  where release 1.0 skipped it after RSZ-0074 (record 2.23).
- Power at FF is given beside TT at full, half and idle load (integration
  notes, section 7).

Open:

- The Liberty views hold for transitions at the pins up to fixed limits
  (25 ps on data and 60 ps on `clk` at SS), their early clock-to-output
  tables are exact only at the constraints' 5 fF load, and the shift
  views time `scan_en` and `test_mode` with both pins free. Only OpenSTA
  read the views.
- The kit's via width rules V2.M3.AUX.2 to V7.M8.AUX.2 give about 36,000
  markers in the 46 windows of run `full6`'s sign-off (21,806 of them
  V7.M8.AUX.2, down from 26,908 with the 2.0 um straps). Sign-off does not
  judge these classes, since stock blocks break them too, and how many
  come from the grid's via arrays and how many from signal vias was not
  traced. The chip's deck run over the macro would raise them.
- The ECO leaves the four `g_valid[*].valid_0` registers 25 to 33 ps late,
  which sets the port skew at 32.7 ps against 44.45 ps.
- The margin is held by a wall of paths: 43 endpoints under 25 ps and 394
  under 50 ps at SS in run `full5`, in the CORDIC stages and the
  derotator products (record 2.20). Placement varies from run to run:
  the same flow placed run `full4` at +8.7 ps and run `full5` at -39.5 ps.
- Power was read at TT and FF. The kit has no hot fast corner, where
  leakage is highest.
- Known weaknesses of the verification plan (section 8): the bench has no
  delays, a ring reset alone is swept at four `clk` phases, the bench
  changes the ring lines only mid-period, so no ring reset acts the full
  30 ns after its pin falls and the sweep of both resets cannot show a
  `rst_n` minimum that is too short, releases are not swept, one control mutant survives as equivalent, the NCO copies do
  not correct themselves, the scan simulation has no delays, and the power
  windows are the project's own.

## Hand-off views

`make views` (also run by `make signoff`) writes into `build/views`:

| View                                               | File                                             |
|----------------------------------------------------|--------------------------------------------------|
| Layout                                             | `outwash_cpr.gds`                                |
| Abstract, signal pins and M9 supply pins           | `outwash_cpr.lef`                                |
| Timing of each mode at SS and FF, read with `-max` | `outwash_cpr_{func,shift}_{slow,fast}_late.lib`  |
| Timing of each mode at SS and FF, read with `-min` | `outwash_cpr_{func,shift}_{slow,fast}_early.lib` |
| Final netlist                                      | `outwash_cpr.v`                                  |
| Parasitics at each corner                          | `outwash_cpr_slow.spef`, `outwash_cpr_fast.spef` |
| Constraints of each mode                           | `outwash_cpr_func.sdc`, `outwash_cpr_shift.sdc`  |

Each SDC view is read back alone with the view netlist and must leave no
endpoint unconstrained (`scripts/check_views.tcl`), and the LEF's pin
sides, layers and obstructions are held to the floorplan
(`scripts/lef_summary.py`). The Liberty views are written from the SDC
view of their own mode, and every port group timed through them must
read no better than flat timing of the same SDC and SPEF, within 1 ps
(`scripts/compare_views.tcl`). The integration notes (section 1.1) say
how a chip reads them. `make signoff` from a clean checkout rebuilds
them with everything else.

## Release 1.0.2

Release 1.0.2 of `outwash_cpr` is commit f627421, run `full7`. Its build
inputs equal those of commit 1895487, on which run `full7` was built and
recorded from a fresh clone (`runs/runs.rst`, section 2.29), except the
integration notes, which the views stage reads for the causes of the
Liberty comparison. On that build, `make signoff RELEASE=1` skipped the
seven stages up to the ECO by their stamps, ran the views stage again
(0 misses in the view checks and the Liberty comparison), and ran
`signoff run --release`, which applies the release bars and fails on any
open item. It ended in **SIGNOFF PASS** (30 checks passed, lock and the
record among them, with 18 of 18 figures within 2% of
`runs/signoff.csv`; not applicable: frozen, antenna, rebuilt, levels),
and every check of the project passed after it (section 2.30). The
released views are those of the hand-off table, built by `make views`
from that commit. Its sign-off figures equal those of release
1.0.1. The open items above and the verification plan's known
weaknesses (section 8) stand with the release.

## Release 1.0.1 (previous)

Release 1.0.1 of `outwash_cpr` is commit 97a2ec7, run `full6`. Its build
inputs equal those of commit 5aef97c, on which run `full6` was built and
recorded from a fresh clone (`runs/runs.rst`, section 2.26), except the
integration notes, which the views stage reads for the causes of the
Liberty comparison. On that build, `make signoff RELEASE=1` skipped the
seven stages up to the ECO by their stamps, ran the views stage again
(0 misses in the view checks and the Liberty comparison), and ran
`signoff run --release`, which applies the release bars and fails on any
open item. It ended in **SIGNOFF PASS** (30 checks passed, lock and the
record among them, with 18 of 18 figures within 2% of
`runs/signoff.csv`; not applicable: frozen, antenna, rebuilt, levels),
and every check of the project passed after it (section 2.27). The
released views are those of the hand-off table, built by `make views`
from that commit, which is left as it was so that it rebuilds with
`make signoff` from a clean checkout.

## Release 1.0 (earlier)

Release 1.0 of `outwash_cpr` is commit e43a0da, run `full5`. On the build
of that commit, `make signoff RELEASE=1` skipped all eight stages by their
stamps and ran `signoff run --release`, which applies the release bars and
fails on any open item. It ended in **SIGNOFF PASS** (29 checks passed,
the record among them with 18 of 18 figures within 2% of
`runs/signoff.csv`; not applicable: lock, frozen, antenna, rebuilt,
levels), and every check of the project passed after it
(`runs/runs.rst`, section 2.22). Its views, one Liberty file a corner
among them, are those that `make views` builds from that commit, which is
left as it was so that it rebuilds with `make signoff` from a clean
checkout.

## Running

The tools the project needs are the installed `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform, Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| Command              | What it does                                                           |
|----------------------|------------------------------------------------------------------------|
| `make test`          | The CI test: sign-off of lock, design, bench, coverage and mutants; the loop latency; the flow through global placement; the early sign-off check; the floorplan check |
| `make cases`         | Regenerates the bench cases in `tests/cases/` from the reference model |
| `make bench`         | `signoff` on lock, design and bench                                    |
| `make place`         | Synthesis, floorplan and placement with timing                         |
| `make cts`, `route`, `final`, `eco`, `views` | The flow up to that stage. Each stage runs from the saved database of the one before, and is skipped when the sha256 of its recipe, inputs, variables and the stage before equals the one stored when it last passed (`scripts/stage.sh`); file dates are never read |
| `make stage-NAME`    | One stage alone, unconditionally, from the saved database of the one before |
| `make eco`           | Adds the port-skew, setup and hold ECO on the routed database (`flow/scripts/eco.tcl`), its extraction and timing, then the finish and GDS steps |
| `make check-netlist`, `check-layout`, `check-loop-latency` | The project's target checks on the final database and the RTL |
| `make scan-sim`, `reset-sim`, `power-ratios` | The project's gate-level checks on the final database (scan shift, outputs after reset, idle and half-load power at TT, and the same figures at FF) |
| `make ir-sources`, `check-ir-sources` | Writes the IR run's bump feed points into the sign-off configuration from the final database's M9 pins, or fails when the committed table differs from them |
| `make views`         | Adds GDS, LEF, Liberty, netlist, SPEF and SDC into `build/views`       |
| `make unit-sizes`, `port-clocks`, `integration-tables`, `units-picture` | Standard cells by unit, clock arrival at the port registers, the generated tables of the integration notes, and the layout by unit, from the final database |
| `make signoff`       | The release target: every stage that changed up to the views, then the `signoff` command with every check in both modes at every corner, then every check of the project; any miss fails it. `RECORD=1` writes `runs/signoff.csv` from the run, and `RELEASE=1` applies the release bars |

The flow runs at eight threads (`CORES` in the Makefile, fixed), so that a
rebuild repeats a run exactly.

The `signoff` command is the project's sign-off, and only its `SIGNOFF PASS`
signs the design off. The project's own scripts measure only what it does
not: scan shift, outputs after reset, idle and half-load power, Vt mix,
gated flops, the loop latency, the floorplan targets, the IR feed table
and the Liberty views against flat timing. The block is one
flat level, so the command's own flat timing is the whole-block timing.

`build/` holds every result and is not committed.

## Layout of the repository

| Folder       | Contents                                                                  |
|--------------|---------------------------------------------------------------------------|
| `doc/`       | Specification, interface, verification plan, design review, integration notes |
| `rtl/`       | Verilog of the block; `rtl/models/` holds simulation models of the macros |
| `model/`     | Reference model, its self-check and the case generator                    |
| `tb/`        | Self-checking testbench, and the gate-level scan, reset and activity benches |
| `tests/cases/` | Generated bench cases (written by `model/gen_cases.py`)                 |
| `tests/faults/` | Deliberate damage that each of the project's own checks must catch    |
| `flow/`      | ORFS configuration, constraints and the project's Tcl hooks               |
| `signoff/`   | Sign-off configuration, locked limits and the pending list                |
| `scripts/`   | The project's own target checks                                           |
| `runs/`      | Table of runs and the records of runs that decided something              |
