# rxfft

`rxfft` is the upstream OFDMA receive FFT of a cable headend receiver. It takes two complex samples a cycle from the channelizer, drops each symbol's prefix, folds the windowed roll-off head onto the symbol tail, transforms 2048 points in place with block floating point, and rotates the granted subcarriers by a per-grant phase ramp before they leave one a cycle toward the equalizer. Settings and tables are written over APB3 on their own clock. The block is built in ASAP7 for 1.125 GHz at SS with 14 SRAM macros on a notched outline.

![Placement density of commit 7787022](doc/placement.png)

The design is not signed off. It has been placed, given a clock tree and routed globally. Detailed routing, GDS and a full sign-off run do not exist yet.

## Targets and results

Figures are from commit 7787022 (placement, `runs/placement.rst`), 853f560 (clock tree and global route, `runs/clock_tree.rst`) and d049c5c (RTL runs). Timing uses the SRAMs' typical-only views, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 888.8 ps | placed WNS +16.2 ps (ideal clocks); after global route +1.7 ps, TNS 0 | `make place`, `make global_route` |
| hold at FF | 10 ps uncertainty | +5.0 ps after global route, 5,045 hold buffers | `make global_route` |
| routing | M1 to M7, no overflow | global route: no overflow | `make global_route` |
| symbol throughput | 4,700 cycles with `NUM_CMUL` = 2 (3,300 with 3) | 4,424 cycles | `make signoff-bench`, figure `bench_symbol_cycles` |
| cells | about 50,000 | 66,285 after synthesis, 68,868 placed | `make synth`, `make place` |
| SRAM macros | 14 | 14 | `make place` |
| starting utilization | 52% over the notched core | 52.5% | `make check-targets` |
| SLVT share | at most 25% | 0% | `make check-targets` |
| ramp loop slack | recorded at trial netlist and sign-off | +373.4 ps at the trial netlist | `make loop-slack` |
| ramp restructuring | cycle-exact at every port | 5,362,071 cycles equal | `make lockstep` |
| IR drop, DRC, LVS, extracted timing | see the specification | not run | |

## Status

Closed: specification, interface and review table (`doc/`), bit-exact reference model and vectors, the full RTL at size, the top-level testbench and unit tests, constraints for `func` and `shift`, the flow through detailed placement, and the checks of the placed design.

Open:

- The locked goal `bench_symbol_cycles` still reads 3,300 cycles. With `NUM_CMUL` = 2 the specification's limit is 4,700, so the goal stands in `signoff/pending`.
- Detailed routing, GDS and the full `signoff run` in both modes. The SRAM clock pins are still on the tree builder's macro branches, so review item R6 (SRAM clock lead at FF) is not done, and skew at the registers is not measured by a script of our own.
- The scan shift simulation, the revision B ECO and the hand-off views.
- Four mutant survivors, listed with their reasons in `doc/verification.rst`.

## Tools

The flow needs Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator 5, Icarus Verilog, Python 3 with numpy, GNU make, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/rxfft.toml` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make place THREADS=8` | synthesis, floorplan, power grid, scan, placement into `build/flow` |
| `make cts`, `make global_route`, `make route` | clock tree, global route, detailed route and fill |
| `make ci-flow` | placed-design checks, early sign-off and target checks |
| `make signoff-bench` | sign-off's lock, design, bench, coverage and mutant checks |
| `make units`, `make model-check` | unit tests and the reference model's own checks |
| `make lockstep`, `make loop-slack`, `make fourstate` | ramp comparison, loop slack, four-state reset simulation |
| `make image` | the placement picture |

Test command: `make ci`
