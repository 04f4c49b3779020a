# Outwash-CPR

Outwash-CPR is the blind carrier and frequency recovery block of a
coherent receiver DSP for DP-QPSK at 36 GBd. Each cycle of its 1.125 GHz
clock it takes 32 symbols of 4-bit I/Q from the equalizer, estimates the
carrier phase by the fourth-power method over a sliding window of 64-symbol
blocks, tracks the frequency offset with a PI loop and a 20-bit NCO, and
returns the 32 symbols derotated as 6-bit I/Q to the FEC, 44 cycles later.
It is hardened as one flat ASAP7 macro, `outwash_cpr`, with six register
file macros; the chip carries eight instances.

![Routed layout](runs/outwash_cpr_routed.png)

The picture is the routed design of run `full4` after its ECO
(`runs/runs.rst`, sections 2.15 to 2.17), from the flow's final report,
halved by `scripts/png_half.py`. The M8 and M9 power straps cover most of
it; the register files lie under them in the centre band, from a fifth
to a half of the width from the west edge (specification, section 11).

## Status

Run `full4` took the RTL of the changes after the freeze (specification,
section 13) from an empty build folder through the flow, then `make eco`
and the whole sign-off run. The cumulative sums are registered one edge
earlier, so that the window subtract has only the sum RAM read as a late
operand; the subtract is a prefix adder with its levels kept; and the
first CORDIC stage's sign has a second copy. Every check of the `signoff`
command passed on the final database: DRC, LVS, equivalence, the netlist
against the RTL, gate-level simulation, crossings, setup (+0.2 ps at SS),
hold (+8.2 ps, at FF), port skew (21.5 ps against 44.45 ps), clock slew
(54.2 ps against 60 ps at TT), electrical rules, static IR drop, power,
coverage, mutants and the project's own checks under `faults`. The
sign-off run ended in **SIGNOFF PASS** (29 checks passed, 5 not
applicable), `runs/runs.rst` section 2.17, and its figures are in
`runs/signoff.csv`. It replaces run `full3` (sections 2.9 and 2.10), the
design signed off before.

Placed timing before repair is +8.7 ps at SS with a TNS of 0, against a
goal of -44 ps (section 2.15; run `full3` had -54.8 ps). One of the
project's own targets stays open in `signoff/pending`: the block has
89,988 standard cells, about 1.8 times the planned 50,000 even at the
smallest phase width the specification allows. The project's own checks
all pass on the final database.

The setup margin is thin: +0.2 ps at SS. The ECO took eight rounds on run
`full4` (sections 2.15 to 2.17). The early ones stopped on pins without
access points (DRT-1231), left route violations, or read setup up to
41 ps better than sign-off, because the resizer times a resized cell's
nets without wire. The ECO now reads the extracted parasitics again after
each repair, extracts its own route and times it, and writes its database
before that extraction, which reorders the wires. Earlier trials (runs
`rst1`, `sgn2`, `sgn3`, sections 2.11 and 2.14) are kept as patches. The
hand-off views are written without the constraints' driving cells
(section 2.12).

## Targets and results

The following table compares each target of the specification with the
latest measured figure and the run that gave it (`runs/runs.rst`; run
`full4` is sections 2.15 to 2.17).

| Target                                   | Limit                    | Measured                                   | Run                               |
|------------------------------------------|--------------------------|--------------------------------------------|-----------------------------------|
| Throughput                               | 32 symbols a cycle       | 32                                         | signoff bench, `workload`         |
| Input-to-output latency                  | at most 44, same in every run | 44 in all twelve runs                 | signoff bench and goals           |
| Frequency loop latency                   | at most 24 cycles        | 21 (22 in the budget table's count)        | `make check-loop-latency`         |
| Bench lines, branches                    | 90%, 90%                 | 100%, 99.6% (226 of 227)                   | signoff coverage, run `full4`     |
| Mutants caught                           | 85% of 30, 70% of 20     | 28 of 30, 20 of 20                         | signoff mutants, run `full4`      |
| Main clock setup at SS, OCV 5%           | 889 ps, slack >= 0       | +0.2 ps, extracted                         | signoff, run `full4` after ECO    |
| Placed timing before repair              | WNS no worse than -44 ps | +8.7 ps, TNS 0                             | run `full4`, `3_place.odb`        |
| Hold at SS and FF                        | slack >= 0               | +8.2 ps (at FF)                            | signoff, run `full4` after ECO    |
| Port register skew                       | 5% of the period         | 21.5 ps (limit 44.45)                      | signoff, run `full4` after ECO    |
| Static IR drop                           | 3% a rail                | 2.38% at the worse rail                    | signoff, run `full4` after ECO    |
| DRC, LVS                                 | clean                    | pass, pass                                 | signoff, run `full4` after ECO    |
| Standard cells                           | about 50,000             | **89,988** after routing and ECO           | run `full4` after ECO             |
| Starting utilization, outline            | 53%, 1.6:1               | 55.5% in the frozen core of 182.3 x 113.9 um | run `full4`, floorplan            |
| Clock-gated flops                        | at least 90%             | 95.6%                                      | `make check-netlist`, run `full4` |
| SLVT share                               | at most 32%              | 17.4% of standard cells                    | `make check-netlist`, run `full4` |
| Idle standard-cell power                 | at most 15% of full load | 7.1% (3.48 of 49.25 mW, typical)           | `make power-ratios`, run `full4`  |
| Half-load standard-cell power            | at most 65% of full load | 57.6% (28.36 mW)                           | `make power-ratios`, run `full4`  |
| Scan chains                              | 17, synchronisers out    | 17 chains of 98 to 332 flops, flush and pattern pass | `make scan-sim`, run `full4`      |
| Control outputs after reset              | known                    | known in 450 + 562 + 562 samples, 3 release orders | `make reset-sim`, run `full4`     |

Register file power (10 mW at full load) and the IR drop rest on the
register files' planning figures (2.0 and 1.0 mW) and typical-only view,
so they are estimates.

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
| `make scan-sim`, `reset-sim`, `power-ratios` | The project's gate-level checks on the final database (scan shift, outputs after reset, idle and half-load power) |
| `make views`         | Adds GDS, LEF, Liberty, netlist, SPEF and SDC into `build/views`       |
| `make signoff`       | The release target: every stage that changed up to the views, then the `signoff` command with every check in both modes at every corner, then every check of the project; any miss fails it. `RECORD=1` writes `runs/signoff.csv` from the run |

The flow runs at eight threads (`CORES` in the Makefile, fixed), so that a
rebuild repeats a run exactly.

The `signoff` command is the project's sign-off, and only its `SIGNOFF PASS`
signs the design off. The project's own scripts measure only what it does
not: scan shift, outputs after reset, idle and half-load power, Vt mix,
gated flops, the loop latency and the floorplan targets. The block is one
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
