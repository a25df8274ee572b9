# rxfft

`rxfft` is the upstream OFDMA receive FFT of a cable headend receiver. It takes two complex samples a cycle from the channelizer, drops each symbol's prefix, folds the windowed roll-off head onto the symbol tail, transforms 2048 points in place with block floating point, and rotates the granted subcarriers by a per-grant phase ramp before they leave one a cycle toward the equalizer. Settings and tables are written over APB3 on their own clock. The block is built in ASAP7 for 1.125 GHz at SS with 14 SRAM macros on a notched outline.

![Routed layout of revision A from the release 1.3 build (make image-final), signal wires and macros without the supply grid](doc/layout.png)

![Clock nets of revision A from the release 1.3 build (make image-clock), from the clock ports to the register and SRAM clock pins, over the macros](doc/clock_tree.png)

![Spare groups of revision A from the release 1.3 build (make image-spares), red over the placed cells and the macros](doc/spare_cells.png)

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

The table above holds the figures of release 1.2, the last release signed off, from its build at commit f4834e7 (`runs/release_1_2.rst`). Release 1.2 is built from commit 690b415, the last commit before the spare cells.

Release 1.3 (spare cells in revision A's base, revision B as a metal-only change on them) has been built once and is not signed off (`runs/release_1_3.rst`). Its revision A stages ran on the flow of commit ab14367 in a fresh clone with an empty build folder; its revision B was made by the ECO of commit 7186b63 on that revision A. Its figures:

| target | release 1.3 revision A | release 1.3 revision B |
|---|---|---|
| sign-off verdict | SIGNOFF FAIL (`--record`): 26 passed, clocks failed; OPEN with the pending rows (`--only clocks`) | SIGNOFF FAIL (`--record`): 26 passed, frozen and clocks failed; every failed item now has a pending row |
| setup at SS, hold at FF | +11.2 ps (target +25 ps: missed), +3.4 ps | +10.9 ps (missed), +3.4 ps; met in metal alone, no hold repair |
| port skew | 49.4 ps worst (FF), 27 of 293 over 44.4 ps: failed | 49.4 ps worst (FF), the same tree: failed |
| clock-pin slew at TT | 86.2 ps at 7 pins of one leaf, 60 ps allowed: failed | same clock tree |
| power, sign-off's workload | 71.34 mW, clock 3.58 mW (release 1.2: 71.18 and 3.51) | 71.34 mW, clock 3.58 mW |
| spare cells | 77 groups, 1,617 cells, 192 um2 (2.04% of cell area), farthest register 19.1 um; `make spare-check` passed | 22 used in groups g042, g043, g038 and g055; 1,595 free, 73 groups complete and free (`doc/spare_cells.csv`) |
| layers changed by revision B | n/a | M2 to M4 with V1 to V3, and also M1 (45 VIA12 landings) and V4/M5 (3 VIA45 lost on nets routed again); M6, M7, V5 to V7 held |
| cells added, removed, resized, moved by revision B | n/a | 0, 0, 0, 0 (goals passed); 49 nets routed again or trimmed |
| clk insertion, skew | 385.1 ps; skew 87.7 ps at SS and 70.5 ps at FF (80, 60: missed) | clock tree kept |
| SRAM lead at FF | 52.2 to 71.5 ps, all 14 met | clock tree kept |
| hold cells after the post-route repair | 862 | 862 (the ECO adds none) |
| ramp loop slack | +132.4 ps | +116.9 ps |
| scan | 16 chains, 8,403 flops with the 154 spare flops, shift clean | chains unchanged, shift clean |

Closed: specification, interface and review tables (`doc/`), the reference model for both revisions, the RTL, the top-level testbench and unit tests, constraints for `func` and `shift`, the flow from synthesis to GDS with scan, clock gates and their SRAM twins, the reset bypass delay, port register leaves and a repair stage on the routed wires, the spare-cell plan and its check (`doc/floorplan.rst`, section Spare cells; `make spare-check`), revision B as a metal-only change on the spares with its patch, trim, routing step and tests (`runs/eco_metal.rst`), the hand-off views of both revisions with their load check (`doc/integration.rst`), the project's own checks, and the sign-off of both revisions in release 1.2.

RTL: revision A is the RTL of commit d049c5c with one change, four registered copies of the engine's radix-2 select (commit d00394a), made because that register was the worst path at placement and after routing (`runs/closure.rst`). Revision B is `eco/continue.patch` on top of it.

Open:

- Release 1.3's revision A fails sign-off's clocks check: port skew 47.3 to 49.4 ps against 44.4 ps (27 of 293 port registers, all at the east end of the ramp's gated branch) and clock-pin slew 86.2 ps at TT against 60 ps at seven `g_cmul[1]` registers that one leaf reaches 15 um away from its other sinks. Both are in `signoff/pending` with their causes and have had no attempt yet. Its setup at SS, +11.2 ps, misses the release target of +25 ps; the worst path is the input port `s_axis_tuser[0]` into the window's input registers, and the post-route repair did not raise it as it did in release 1.2.
- Revision B cannot hold M1: every new connection to a cell pin lands a V1 via, and all of ASAP7's signal pins are on M1 (`signoff/pending`). On the release 1.3 build it also lost three VIA45 (V4 and M5) on nets that the ECO routed again; on the spare trial it held V4 to V7 and M5 to M7 (`runs/eco_metal.rst`). The routing step routes held nets that block a used spare's pin with the changed ones (review E11).
- The release 1.3 build was not one uninterrupted `make signoff`: the ECO inside it stopped and was fixed and run again in the same clone (`runs/release_1_3.rst`, section How the build ran). The `--release` runs were not made, since both revisions have open items that they refuse. The sign-off record CSV of the build is not committed.
- Clock skew over all registers, a project target and not a sign-off check: 87.7 ps at SS and 70.5 ps at FF against 80 ps and 60 ps in release 1.3 (`signoff/pending`).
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
