# rxfft

`rxfft` is the upstream OFDMA receive FFT of a cable headend receiver. It takes two complex samples a cycle from the channelizer, drops each symbol's prefix, folds the windowed roll-off head onto the symbol tail, transforms 2048 points in place with block floating point, and rotates the granted subcarriers by a per-grant phase ramp before they leave one a cycle toward the equalizer. Settings and tables are written over APB3 on their own clock. The block is built in ASAP7 for 1.125 GHz at SS with 14 SRAM macros on a notched outline.

![Routed layout of commit 6f2093d from make image-final, signal wires and macros without the supply grid](doc/layout.png)

The design is not signed off. `make signoff` has rebuilt it from a clean checkout of commit 6f2093d to GDS and hand-off views, and `signoff run` ended in SIGNOFF FAIL: 24 checks passed, and setup, hold, slew, port skew and the sign-off record failed. With the record and the pending list committed, `make signoff` at commit 8cadd6c reused that build and gave SIGNOFF OPEN: 25 checks passed, and every miss stands in `signoff/pending` with its figure. The RTL is frozen at commit d049c5c.

## Targets and results

Figures are from the `make signoff` run of commit 6f2093d (`runs/signoff_pass.rst`) unless a row names commit 8cadd6c, whose `make signoff` reused that build. Timing uses the SRAMs' typical-only views with a 10% derate, so paths through a macro are estimates, and so are power and IR drop.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 888.8 ps, 27 ps setup uncertainty | WNS -8.8 ps, TNS -28.8 ps on 6 endpoints (func, SS); +145.3 ps at TT | `make signoff` |
| hold at FF | 10 ps uncertainty | func -2.1 ps on 16 scan inputs; shift -241.9 ps removal and -164.3 ps hold from `apb_presetn` | `make signoff` |
| scan shift | 100 MHz | setup +325.9 ps at SS; 16 chains of 545, 544 and 83 flops shift clean | `make signoff`, `make scan-shift` |
| slew | 320 ps | 48 pins over at SS, worst 377.8 ps | `make signoff` |
| port skew | 44.4 ps at the port registers | 50.9 ps at SS, 20 of 292 registers over | `make signoff` |
| routing | M1 to M7, no overflow, no violation | M2 to M7, no overflow, 0 router violations, 0 DRC violations | `make signoff` |
| static IR drop | 2.5% per rail, with 2.5 mW per 256x64 or 128x64 macro and 1.5 mW per 256x32 | 0.93% (6.5 mV), both rails fed at their M7 pins | `make signoff` |
| SLVT share | at most 25% | 0.2% (122 of 70,333 cells) | `make clock-targets` (8cadd6c) |
| starting utilization | 52% over the notched core | 52.9% at the floorplan, 54.8% finished (without fillers) | `make check-final` (8cadd6c) |
| SRAM clock lead | at least 45 ps at FF | 3 of 14 macros; banks A 4.1 to 8.6 ps, banks B 33.1 to 40.4 ps; hold at the macro inputs +10.0 ps or more | `make clock-targets` (8cadd6c, extracted) |
| clock insertion and skew | recorded | clk 292 to 385 ps at SS (mean 332), skew 93 ps at SS and 84 ps at FF; apb_pclk 66 to 70 ps | `make clock-targets` (8cadd6c, extracted) |
| symbol throughput | 4,700 cycles with `NUM_CMUL` = 2 (3,300 with 3) | 4,424 cycles | figure `bench_symbol_cycles` |
| cells | about 50,000 | 66,271 after synthesis, 70,333 placed and routed | `make signoff` |
| ramp loop slack | recorded at trial netlist and sign-off | +373.4 ps at the trial netlist, +119.5 ps routed (SS, extracted) | `make loop-slack`, `make loop-slack-final` (8cadd6c) |
| ramp restructuring | cycle-exact at every port | 5,362,071 cycles equal | `make lockstep` |
| coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | `make signoff-bench` |
| power | recorded | 74.8 mW, of it 51.8 mW in the SRAMs | `make signoff` |

## Status

Closed: specification, interface and review table (`doc/`), bit-exact reference model and vectors, the full RTL at size, the top-level testbench and unit tests, constraints for `func` and `shift`, the flow from synthesis to GDS with scan, clock gates and the SRAM clock leads, the hand-off views (netlist, LEF, Liberty and SPEF for SS and FF, constraints of both modes), the scan shift simulation, the four-state simulation and the target checks. Coverage runs in CI through `make signoff-bench`.

RTL freeze: the RTL, the SRAM models and the testbench are frozen at commit d049c5c. A later change needs a reason from a report, a review or a failing test.

Open:

- The sign-off misses in `signoff/pending`: setup at SS and hold at FF after detailed routing (the flow's last repair is at global route, and an ECO stage on the routed database is not in the flow yet), slew in the engine, port skew at the output stream registers, and removal and hold in shift mode from `apb_presetn` through the reset bypass.
- The locked goal `bench_symbol_cycles` still reads 3,300 cycles. With `NUM_CMUL` = 2 the specification's limit is 4,700.
- Review item R6: 11 of the 14 SRAMs get less than 45 ps of clock lead at FF (`runs/clock_tree.rst`). Their hold is met by hold buffers.
- The revision B ECO (continue bit) and its hand-off.
- Four mutant survivors, listed with their reasons in `doc/verification.rst`.

## Tools

The flow needs Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with numpy, GNU make, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/rxfft.toml` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make place THREADS=8` | synthesis, floorplan, power grid, scan, placement into `build/flow` |
| `make cts`, `make global_route`, `make route` | clock tree, global route, detailed route and fill |
| `make gds`, `make views`, `make views-check` | GDS, hand-off views into `build/views`, and a load test of the abstracts |
| `make signoff THREADS=8` | the whole rebuild, `signoff run` in both modes and the checks below, with a summary |
| `make scan-shift`, `make scan-shift-mutant` | shift through all 16 chains of the final netlist; three broken netlists must fail |
| `make fourstate`, `make fourstate-mutant` | four-state reset simulation; a gate enable without its reset must fail |
| `make clock-targets`, `make loop-slack-final`, `make check-final` | clock insertion, skew, SRAM lead and SLVT share; routed loop slack; floorplan and scan targets on the finished layout |
| `make ci-flow` | placed-design checks, early sign-off and target checks |
| `make signoff-bench` | sign-off's lock, design, bench, coverage and mutant checks |
| `make units`, `make model-check` | unit tests and the reference model's own checks |
| `make lockstep`, `make loop-slack` | ramp comparison, loop slack at the trial netlist |
| `make image`, `make image-final` | the placement density and the routed layout pictures |

Test command: `make ci`
