# rxfft

`rxfft` is the upstream OFDMA receive FFT of a cable headend receiver. It takes two complex samples a cycle from the channelizer, drops each symbol's prefix, folds the windowed roll-off head onto the symbol tail, transforms 2048 points in place with block floating point, and rotates the granted subcarriers by a per-grant phase ramp before they leave one a cycle toward the equalizer. Settings and tables are written over APB3 on their own clock. The block is built in ASAP7 for 1.125 GHz at SS with 14 SRAM macros on a notched outline.

![Routed layout of revision A from the release 1.1 build (make image-final), signal wires and macros without the supply grid; the release 1.2 flow's layout is not pictured yet](doc/layout.png)

Both revisions are signed off. On the release 1.1 build (`runs/release_1_1.rst`), rebuilt from an empty build folder in a fresh clone with its stages' content equal to commit 9bafd7f, `signoff run signoff/rxfft.toml --release` gave SIGNOFF PASS for revision A (29 checks passed, 5 not applicable with their reasons), and `signoff run signoff/rxfft_eco.toml --release` gave SIGNOFF PASS for revision B, made from it by the continue-bit ECO (30 passed, 4 not applicable). Release 1.1 is the commit that holds that record with both verdicts. Release 1.0 (commit d4f1c74, `runs/release.rst`) went out not signed off, with port skew open.

Release 1.2 is under way on this branch and is not signed off. Its flow clocks each SRAM from a twin of its clock gate, fed from higher in the tree, instead of delaying the registers that launch the macro's inputs (`doc/floorplan.rst`, section Clocking; `runs/clock_power.rst`). A routed trial of that flow (commit eb1d7e1) gave 648 hold cells against release 1.1's 3,578, 71.12 mW against 75.04 mW on sign-off's workload (clock 3.50 mW against 7.26 mW), SRAM leads of 58.5 to 75.8 ps at FF with no launch register delayed, and sign-off setup +20.8 ps and hold +4.0 ps. Its port skew fails sign-off (48.1 ps against 44.4 ps), because the phase ramp's clock branch spreads over 103.5 ps on the routed wires (review C1 in `doc/design_review.rst`).

## Targets and results

Figures are from the release 1.1 build, made with the flow of commit 9bafd7f, not the flow now on this branch: revision A's sign-off run with the release bars at commit f9d1b59, revision B's at commit acda39c, and the project checks of both (`runs/release_1_1.rst`). Timing uses the SRAMs' typical-only views with a 10% derate, so paths through a macro are estimates, and so are power and IR drop.

| target | specification | revision A | revision B |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (`--release`) | SIGNOFF PASS (`--release`) |
| core clock at SS | 888.8 ps, 27 ps setup uncertainty | WNS +25.7 ps (func, SS); +135.4 ps at TT | WNS +25.5 ps (func, SS); +135.1 ps at TT |
| hold at FF | 10 ps uncertainty | +4.3 ps (func and shift, FF) | +3.9 ps (func and shift, FF) |
| scan shift | 100 MHz | setup +380.5 ps at SS; 16 chains, 8,249 flops, shift clean | setup +380.4 ps at SS; chain 10 one flop longer (545), 8,250 flops, shift clean |
| slew | 320 ps | no pin over at any corner | no pin over at any corner |
| port skew | 44.4 ps from the mean at the port registers | 36.1 ps at SS, 37.2 ps at TT, 37.4 ps at FF; 0 of 292 over | 36.6 ps at SS, 37.9 ps at TT, 37.9 ps at FF; 0 of 292 over |
| routing | M1 to M7, no overflow, no violation | M2 to M7, no overflow, 0 router violations, 0 DRC violations | 0 router violations, 0 DRC violations; 46 nets routed again by the ECO |
| static IR drop | 2.5% per rail | 0.93% (6.5 mV), both rails fed at their M7 pins | 0.93% (6.5 mV) |
| die area | at most 42,000 um2 | 41,780 um2 | the same outline |
| SRAM clock lead | at least 45 ps at FF | all 14 macros with launch registers other than port registers, 51.9 to 69.1 ps at FF; hold at the macro inputs +11.4 ps or more (extracted) | clock tree kept |
| clock insertion and skew | recorded | clk 296 to 452 ps at SS (mean 335), skew 156 ps at SS and 84 ps at FF; apb_pclk 67 to 71 ps | clock tree kept |
| symbol throughput | 4,700 cycles with `NUM_CMUL` = 2 | 4,424 cycles | 4,424 cycles |
| ECO size | at most 60 cells added, 200 moved | n/a | 20 added, 0 moved, 0 removed; clock tree, pins, pin order and outline unchanged; the 14 SRAMs unmoved |
| cells | about 50,000 | 66,355 after synthesis, 70,836 placed and routed | 66,400 after synthesis, 70,856 placed and routed |
| ramp loop slack | recorded at sign-off | +105.4 ps (SS, extracted) | +113.6 ps (SS, extracted) |
| coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | 99.4% of lines, 99.1% of branches |
| power | recorded | 75.0 mW, of it 51.8 mW in the SRAMs | 75.0 mW |

## Status

Closed: specification, interface and review table (`doc/`), the reference model for both revisions, the RTL, the top-level testbench and unit tests, constraints for `func` and `shift`, the flow from synthesis to GDS with scan, clock gates, SRAM clock leads, the reset bypass delay, port register leaves and a repair stage on the routed wires, revision B as an ECO with its patch and tests, the hand-off views of both revisions with their load check (`doc/integration.rst`), the project's own checks (scan shift, four-state reset, clock targets with skew, insertion and delayed-register limits, routed loop slack, finished-layout targets and the ECO's macro placement), the sign-off of both revisions in release 1.1, and the review of release 1.2's clocking plan (C1 to C6).

RTL: revision A is the RTL of commit d049c5c with one change, four registered copies of the engine's radix-2 select (commit d00394a), made because that register was the worst path at placement and after routing (`runs/closure.rst`). Revision B is `eco/continue.patch` on top of it.

Open:

- Release 1.2's flow has not been through `make signoff`. Its routed trial (`runs/clock_power.rst`, section Routed trial) was judged by parts of sign-off only: slack, electrical and parasitics passed, equivalence passed with the twin gates, clocks failed on port skew, and the power goals passed. Revision B was not made from it.
- The phase ramp's clock branch: 103.5 ps of skew at SS and 72.0 ps at FF on the routed wires, against the project's 80 ps and 60 ps, and the port skew above. Four attempts failed; `signoff/pending` holds the rows with their figures and cause. The port leaf stage has since been changed to retap a late leaf near the mean, which kept the port registers within the bound on global routes but has not been through routing and sign-off.
- Until commit f1dd48c the flow timed input port paths up to 45 ps more optimistically than sign-off, because its stages read the constraints before any wire timing and so picked another reference register for the port budgets (`runs/flow_signoff.rst`). The stages now read them in sign-off's order; the release 1.2 build is the first full run of that order.
- The release 1.1 build ran `make signoff`'s steps partly one by one, after its ECO step was killed for memory (`runs/release_1_1.rst`).
- Sign-off's bench for revision B runs the continue cases (`continue_limits`, `continue_stalls`, `continue_resets`) in place of three plain runs of cases that other runs also take (rxfft verification, section Revision B). Its gate-level runs on revision B's netlists have not been repeated with them yet, and the next `make signoff` does that.
- The weaknesses that the tests and their authors found are listed in `doc/verification.rst`.

## Tools

The flow needs Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with numpy, GNU make, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/rxfft.toml` (revision A) and `signoff run signoff/rxfft_eco.toml` (revision B) counts as signed off.

## Use

| command | what it does |
|---|---|
| `make place THREADS=8` | synthesis, floorplan, power grid, scan, placement into `build/flow` |
| `make cts`, `make reset_bypass`, `make global_route` | clock tree with the SRAM clock gates, branch and leaf balance and the chains stitched by leaf, reset bypass delay, global route |
| `make route`, `make gds` | detailed route, repair on the routed wires with incremental routing, fill, GDS |
| `make eco` | revision B: the patched sources, their synthesis, and the ECO on revision A's database into `build/eco` |
| `make views-all`, `make views-check-mutant` | hand-off views of both revisions into `build/views/A` and `B` with their load check; two broken views must fail |
| `make signoff THREADS=8` | the whole rebuild of both revisions, `signoff run` on each and the checks below, with a summary |
| `make scan-shift`, `make scan-shift-eco`, `make scan-shift-mutant` | shift through all 16 chains of each revision's netlist, each clock on its own; four broken netlists must fail |
| `make fourstate`, `make fourstate-mutant` | four-state reset simulation; a gate enable without its reset must fail |
| `make clock-targets`, `make clock-targets-mutant` | clock insertion and skew, registers delayed below another leaf, each SRAM's lead, hold and setup, SLVT share; a copy with delayed registers and a late SRAM clock must fail each item |
| `make loop-slack-final`, `make loop-slack-eco`, `make check-final` | routed loop slack of each revision; floorplan and scan targets on the finished layout |
| `make macros-frozen`, `make macros-frozen-mutant` | the 14 SRAMs where revision A placed them; a copy with one moved must fail |
| `make report-paths` | worst setup at SS, worst hold at FF and the `u_ramp.stall` path into bank A0 |
| `make ci-flow` | placed-design checks, early sign-off and target checks |
| `make signoff-bench` | sign-off's lock, design, bench, coverage and mutant checks |
| `make units`, `make unit-mutants`, `make model-check` | unit tests, the mutants that only unit tests kill, and the reference model's own checks |
| `make revb-bench`, `make revb-units` | revision B's bench runs, and its unit test and ramp comparison |
| `make lockstep`, `make loop-slack` | ramp comparison, loop slack at the trial netlist |
| `make image`, `make image-final`, `make image-clock` | the placement density, the routed layout and the routed clock nets pictures |

Test command: `make ci`
