# rxfft

`rxfft` is the upstream OFDMA receive FFT of a cable headend receiver. It takes two complex samples a cycle from the channelizer, drops each symbol's prefix, folds the windowed roll-off head onto the symbol tail, transforms 2048 points in place with block floating point, and rotates the granted subcarriers by a per-grant phase ramp before they leave one a cycle toward the equalizer. Settings and tables are written over APB3 on their own clock. The block is built in ASAP7 for 1.125 GHz at SS with 14 SRAM macros on a notched outline.

![Routed layout of revision A from the release 1.2 build (make image-final), signal wires and macros without the supply grid](doc/layout.png)

![Clock nets of revision A from the release 1.2 build (make image-clock), from the clock ports to the register and SRAM clock pins, over the macros](doc/clock_tree.png)

Both revisions are signed off in release 1.2 (`runs/release_1_2.rst`). One uninterrupted `make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record` at commit f4834e7, in a fresh clone with an empty build folder, rebuilt revision A from synthesis to GDS, made revision B from it by the continue-bit ECO, wrote and loaded the views of both and ran sign-off on each: SIGNOFF PASS for both, with the project's checks 24 passed and 1 failed (the project's own clock skew target, listed in `signoff/pending`). Then, one at a time in the same clone at commit c07c75e, `signoff run signoff/rxfft.toml --release` gave SIGNOFF PASS for revision A (29 checks passed, 5 not applicable with their reasons) and `signoff run signoff/rxfft_eco.toml --release` gave SIGNOFF PASS for revision B (30 passed, 4 not applicable). Release 1.2 is the commit that holds that record with both verdicts.

Release 1.2 clocks each SRAM from a twin of its clock gate, fed from higher in the tree, instead of delaying the registers that launch the macro's inputs, balances the tree by design without dummy loads, and reads the constraints in every flow stage after the wires are timed, as sign-off does (`doc/floorplan.rst`, section Clocking; `runs/clock_power.rst`; `runs/flow_signoff.rst`). Release 1.1 (commit 6fb562d, `runs/release_1_1.rst`) and release 1.0 (commit d4f1c74, `runs/release.rst`) are the earlier records.

## Targets and results

Figures are from the release 1.2 build at commit f4834e7: sign-off's runs of both revisions inside `make signoff`, their `--release` runs at commit c07c75e (same figures) and the project's checks that it ran (`runs/release_1_2.rst`). Timing uses the SRAMs' typical-only views with a 10% derate, so paths through a macro are estimates, and so are power and IR drop.

| target | specification | revision A | revision B |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (`--release`) | SIGNOFF PASS (`--release`) |
| core clock at SS | 888.8 ps, 27 ps setup uncertainty | WNS +31.3 ps (func, SS); +140.1 ps at TT | WNS +31.3 ps (func, SS); +140.1 ps at TT |
| hold at FF | 10 ps uncertainty | +4.6 ps (func and shift, FF) | +4.7 ps (func and shift, FF) |
| scan shift | 100 MHz | setup +391.4 ps at SS; 16 chains, 8,249 flops, shift clean | setup +391.7 ps at SS; 8,250 flops, shift clean |
| slew | 320 ps | no pin over at any corner | no pin over at any corner |
| port skew | 44.4 ps from the mean at the port registers | 38.1 ps at SS, 30.2 ps at TT, 26.8 ps at FF; 0 of 293 over | 38.2 ps at SS, 30.2 ps at TT, 26.9 ps at FF; 0 of 293 over |
| routing | M1 to M7, no overflow, no violation | M2 to M7, no overflow, 0 router violations, 0 DRC violations | 0 router violations, 0 DRC violations; 45 nets routed again by the ECO |
| static IR drop | 2.5% per rail | 0.93% (6.5 mV) VDD, 0.88% VSS | 0.93% VDD, 0.88% VSS |
| die area | at most 42,000 um2 | 41,780 um2 | the same outline |
| power, sign-off's workload | clock at most 6.0 mW, block at most 74.0 mW | 71.18 mW: clock 3.51, sequential 7.85, combinational 7.97, SRAMs 51.84 | 71.18 mW, clock 3.51 |
| SRAM clock lead | at least 45 ps at FF | all 14 macros, 51.0 to 83.1 ps at FF over launch registers other than port registers; hold at the macro inputs +31.8 ps or more at FF, setup +134.5 ps or more at SS (extracted) | clock tree kept |
| clock insertion and skew (project targets) | insertion at most 400 ps at SS; skew at most 80 ps at SS and 60 ps at FF | clk 296.9 to 392.7 ps at SS; skew 95.8 ps at SS and 76.4 ps at FF, missed (the ramp's branch, `signoff/pending`); apb_pclk 63 to 69 ps | clock tree kept |
| hold cells after the post-route repair | at most 1,500 | 1,259 | 1,259 (the ECO adds none) |
| symbol throughput | 4,700 cycles with `NUM_CMUL` = 2 | 4,424 cycles | 4,424 cycles |
| ECO size | at most 60 cells added, 200 moved | n/a | 20 added, 0 moved, 0 removed; clock tree, pins, pin order and outline unchanged; the 14 SRAMs unmoved |
| cells | about 50,000 | 66,355 after synthesis | 66,400 after synthesis |
| ramp loop slack | recorded at sign-off | +109.8 ps (SS, extracted) | +118.8 ps (SS, extracted) |
| coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | 99.4% of lines, 99.1% of branches |

## Status

These figures and verdicts come from the release 1.2 build at commit f4834e7 (`runs/release_1_2.rst`). Release 1.2 is built from commit 690b415, the last commit before the spare cells.

Release 1.3 is under way and not yet built end to end. The flow now puts 77 groups of spare cells into revision A's base after global placement (`doc/floorplan.rst`, section Spare cells; `runs/spare_cells.rst`), and `make eco` makes revision B from them in metal alone: the continue change takes free spares near the ramp's registers, and only the nets whose pins changed are routed again, on M2 to M4, with every other net held (`eco/continue.tcl`, `eco/metal_route.tcl`). `signoff/rxfft_eco.toml` now freezes the base layers, the clock tree, the pins and M1, M5 to M7 with their vias, and allows no cell added, removed, resized or moved. The figures in the table are release 1.2's until the release 1.3 build replaces them.

Closed: specification, interface and review table (`doc/`), the reference model for both revisions, the RTL, the top-level testbench and unit tests, constraints for `func` and `shift`, the flow from synthesis to GDS with scan, clock gates and their SRAM twins, the reset bypass delay, port register leaves and a repair stage on the routed wires, revision B as an ECO with its patch and tests, the hand-off views of both revisions with their load check (`doc/integration.rst`), the project's own checks (scan shift, four-state reset, clock targets, clock wire, routed loop slack, finished-layout targets and the ECO's macro placement), the review of release 1.2's clocking plan (C2 to C6), the trace of the flow's timing against sign-off and its fix (`runs/flow_signoff.rst`), the continue runs in revision B's sign-off bench, and the sign-off of both revisions in release 1.2.

RTL: revision A is the RTL of commit d049c5c with one change, four registered copies of the engine's radix-2 select (commit d00394a), made because that register was the worst path at placement and after routing (`runs/closure.rst`). Revision B is `eco/continue.patch` on top of it.

Open:

- Release 1.3: one uninterrupted `make signoff` with `--record` of the flow with spares, and both `--release` runs. Until then neither revision of the current flow is signed off. A trial of the flow of commit 5c22fca (75 groups, 18 um) reached global route with no overflow and +10.6 ps, and its post-route repair ended at +19.3 ps (`runs/spare_cells.rst`).
- Metal-only revision B: on that trial's routed database the patch took 23 spares and changed no cell, but the routing step did not finish. The first version stopped before its first route (DRT-0155, a guide of a touched net on M5). The version of commit a705ee7 routed all 49 nets on M2 to M4 with no router violation, then stopped at its own DRC check on an end-of-line keep-out on M2 that it cannot repair. So no metal-only revision B exists yet and `signoff/rxfft_eco.toml`'s `[frozen]` has not run on one (`runs/eco_metal.rst`). `make eco` fails until it does. The three attempts at holding M5 to M7 that a fallback needs have not been made.
- Sign-off's equivalence and structure checks passed on the trial's final database with its spares; no other sign-off check has run on one.
- `make spare-check` on a final database of the current flow (commit 5d73c2b on) has not run; on the placed database it passes every item but the chains of the two groups added after legalization, which the tree stage stitches.

- Clock skew over all registers, a project target and not a sign-off check: 95.8 ps at SS and 76.4 ps at FF against 80 ps and 60 ps. The phase ramp's branch spreads over 82.3 ps at SS (review C1 in `doc/design_review.rst`); six attempts at it failed, and `signoff/pending` holds the row with its figure and cause.
- Release 1.1's clock wire length was not measured before its build folder was lost, so the before-and-after table in `runs/clock_power.rst` gives it for release 1.2 and the routed trial only.
- The weaknesses that the tests and their authors found are listed in `doc/verification.rst`.

## Tools

The flow needs Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with numpy, GNU make, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/rxfft.toml` (revision A) and `signoff run signoff/rxfft_eco.toml` (revision B) counts as signed off.

## Use

| command | what it does |
|---|---|
| `make place THREADS=8` | synthesis, floorplan, power grid, scan, placement into `build/flow` |
| `make cts`, `make reset_bypass`, `make global_route` | clock tree with the SRAM clock gates, branch and leaf balance and the chains stitched by leaf, reset bypass delay, global route |
| `make route`, `make gds` | detailed route, repair on the routed wires with incremental routing, fill, GDS |
| `make eco` | revision B: the patched sources, their synthesis, and the metal-only ECO on revision A's spares into `build/eco` |
| `make views-all`, `make views-check-mutant` | hand-off views of both revisions into `build/views/A` and `B` with their load check; two broken views must fail |
| `make signoff THREADS=8` | the whole rebuild of both revisions, `signoff run` on each and the checks below, with a summary |
| `make scan-shift`, `make scan-shift-eco`, `make scan-shift-mutant` | shift through all 16 chains of each revision's netlist, each clock on its own; four broken netlists must fail |
| `make fourstate`, `make fourstate-mutant` | four-state reset simulation; a gate enable without its reset must fail |
| `make clock-targets`, `make clock-targets-mutant` | clock insertion and skew, registers delayed below another leaf, each SRAM's lead, hold and setup, SLVT share; a copy with delayed registers and a late SRAM clock must fail each item |
| `make clock-wire`, `make clock-wire-mutant` | the clock network's routed wire length and cells by master; a database without routed wires must fail |
| `make loop-slack-final`, `make loop-slack-eco`, `make check-final` | routed loop slack of each revision; floorplan and scan targets on the finished layout |
| `make macros-frozen`, `make macros-frozen-mutant` | the 14 SRAMs where revision A placed them; a copy with one moved must fail |
| `make report-paths` | worst setup at SS, worst hold at FF and the `u_ramp.stall` path into bank A0 |
| `make ci-flow` | placed-design checks, early sign-off and target checks |
| `make signoff-bench` | sign-off's lock, design, bench, coverage and mutant checks |
| `make units`, `make unit-mutants`, `make model-check` | unit tests, the mutants that only unit tests kill, and the reference model's own checks |
| `make revb-bench`, `make revb-units` | revision B's bench runs, and its unit test and ramp comparison |
| `make lockstep`, `make loop-slack` | ramp comparison, loop slack at the trial netlist |
| `make image`, `make image-final`, `make image-clock`, `make image-spares` | the placement density, the routed layout, the routed clock nets and the spare groups pictures |
| `make spare-check`, `make spare-check-mutant`, `make spare-list` | the spare groups against the plan (cover, ties, clock leaf and chain of each spare flop); three broken copies must fail; the hand-off list of every spare |

Test command: `make ci`
