# Outwash-CPR

Outwash-CPR is the blind carrier and frequency recovery block of a
coherent receiver DSP for DP-QPSK at 36 GBd. Each cycle of its 1.125 GHz
clock it takes 32 symbols of 4-bit I/Q from the equalizer, estimates the
carrier phase by the fourth-power method over a sliding window of 64-symbol
blocks, tracks the frequency offset with a PI loop and a 20-bit NCO, and
returns the 32 symbols derotated as 6-bit I/Q to the FEC, 44 cycles later.
It is hardened as one flat ASAP7 macro, `outwash_cpr`, with six register
file macros; the chip carries eight instances.

![Placed layout](runs/outwash_cpr_placed.png)

The picture is the placed design of run `p8`, drawn by `make place` and halved by `make picture` (see `runs/runs.rst`): input
and sector logic in the west, the symbol RAMs in two staggered columns with
the estimator RAMs between them, and the derotator slices in the east.

## Status

The design is **not signed off**. The RTL, the reference model, the
testbench, the constraints and the flow through placement are complete at
full size; clock tree, routing, GDS and the full sign-off run are the next
work, and every item still open is listed in `signoff/pending` and below.
Placed timing misses the 889 ps clock by 71.7 ps, in the first CORDIC
stages and the north ramp group (`runs/runs.rst`, section 2.3), and the
block is 1.7 times the planned 50,000 cells even at the smallest phase
width the specification allows.

## Targets and results

The following table compares each target of the specification with the
latest measured figure and the run that gave it.

| Target                                   | Limit                 | Measured                        | Run                              |
|------------------------------------------|-----------------------|---------------------------------|----------------------------------|
| Throughput                               | 32 symbols a cycle    | 32                              | signoff bench, `workload`        |
| Input-to-output latency                  | at most 44, same in every run | 44 in all twelve runs   | signoff bench                    |
| Frequency loop latency                   | at most 24 cycles     | 22                              | model (`gen_cases.py --latency`) and RTL probe |
| Bench lines, branches                    | 90%, 90%              | 100%, 99.5%                     | signoff coverage (run ci)        |
| Mutants caught                           | 26 of 30, 14 of 20    | 26 of 30, 20 of 20              | signoff mutants (run ci)         |
| Main clock at SS, OCV 5%, uncertainty    | 889 ps, WNS >= 0      | **-71.7 ps placed, -105.8 ps after the tree** | runs p8                |
| Placed cells                             | about 50,000          | **84,938** at PHASE_BITS 8      | run p8                           |
| Starting utilization, outline            | 53%, 1.6:1            | 53.1%, core 187.1 x 116.9 um, die 191.4 x 121.2 um | run trial8    |
| Clock-gated flops                        | at least 90%          | 95.8% (4,586 of 4,787, RTL)     | RTL register count               |
| SLVT share                               | at most 32%           | 19% of synthesized cells        | synthesis `trial8`               |
| Idle standard-cell power                 | at most 15% of full load | 6.2% (3.08 of 49.50 mW, typical) | `make power-ratios`, first routed database |
| Half-load standard-cell power            | at most 65% of full load | 56.0% (27.73 mW)             | `make power-ratios`, first routed database |
| Hold at FF, IR drop, DRC, LVS            | as specified          | not measured yet                | needs a routed design            |

## Running

The tools the project needs are the installed `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform, Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| Command              | What it does                                                           |
|----------------------|------------------------------------------------------------------------|
| `make test`          | The CI test: sign-off of lock, design, bench, coverage and mutants; the flow through global placement; the early sign-off check; the floorplan check |
| `make cases`         | Regenerates the bench cases in `tests/cases/` from the reference model |
| `make bench`         | `signoff` on lock, design and bench                                    |
| `make place`         | Synthesis, floorplan and placement with timing                         |
| `make cts`, `route`, `final` | Later stages of the flow                                       |
| `make scan-sim`, `reset-sim`, `power-ratios` | The project's gate-level checks on the final database (scan shift, outputs after reset, idle and half-load power) |
| `make views`         | GDS, LEF, Liberty, netlist, SPEF and SDC into `build/views`            |
| `make signoff`       | The whole sign-off run from a clean checkout                           |

`build/` holds every result and is not committed.

## Layout of the repository

| Folder       | Contents                                                                  |
|--------------|---------------------------------------------------------------------------|
| `doc/`       | Specification, interface, verification plan, design review, integration notes |
| `rtl/`       | Verilog of the block; `rtl/models/` holds simulation models of the macros |
| `model/`     | Reference model, its self-check and the case generator                    |
| `tb/`        | Self-checking testbench, and the gate-level scan, reset and activity benches |
| `tests/cases/` | Generated bench cases (written by `model/gen_cases.py`)                 |
| `tests/faults/` | Deliberate damage that each gate-level check must catch                |
| `flow/`      | ORFS configuration, constraints and the project's Tcl hooks               |
| `signoff/`   | Sign-off configuration, locked limits and the pending list                |
| `scripts/`   | The project's own target checks                                           |
| `runs/`      | Table of runs and the records of runs that decided something              |
