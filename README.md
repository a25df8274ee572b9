# rxfft

`rxfft` is the upstream OFDMA receive FFT of a cable headend receiver. It takes two complex samples a cycle from the channelizer, drops each symbol's prefix, folds the windowed roll-off head onto the symbol tail, transforms 2048 points in place with block floating point, and rotates the granted subcarriers by a per-grant phase ramp before they leave one a cycle toward the equalizer. Settings and tables are written over APB3 on their own clock. The block is built in ASAP7 for 1.125 GHz at SS with 14 SRAM macros on a notched outline.

![Routed layout of revision A from the release 1.4 build (make image-final), signal wires and macros without the supply grid](doc/layout.png)

![Clock nets of revision A from the release 1.4 build (make image-clock), from the clock ports to the register and SRAM clock pins, over the macros](doc/clock_tree.png)

![Spare groups of revision A from the release 1.4 build (make image-spares), red over the placed cells and the macros](doc/spare_cells.png)

Release 1.4 adds one change to the RTL: a symbol start on a channel of prefix 0 that meets no free buffer is taken and held in the window's pin registers, so `s_axis_tready` no longer stays low between symbols while such a channel is enabled (review E14). Its build at commit 38ca369 (`runs/release_1_4.rst`) made both revisions again by `make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`, its stages up to detailed routing taken from a first build at commit 4a09ab4 with the same inputs. Revision A is signed off: `signoff run signoff/rxfft.toml --release` in the same clone gave SIGNOFF PASS (28 checks passed; lock, frozen, antenna, rebuilt, levels and faults not applicable). Its record run inside `make signoff` read SIGNOFF FAIL only because the pending list still held the two clock rows that it no longer fails, which were then removed. Revision B, the continue-bit ECO in metal alone on revision A's spare cells, is at SIGNOFF OPEN: 27 checks passed, and `[frozen]` fails on M1, V4 and M5, which are in `signoff/pending` with their causes.

Releases 1.2 (commit f4834e7, `runs/release_1_2.rst`, both revisions signed off, without spare cells), 1.3 (`runs/release_1_3.rst`, not signed off), 1.1 (`runs/release_1_1.rst`) and 1.0 (`runs/release.rst`) are the earlier records.

## Targets and results

Figures are from the release 1.4 build at commit 38ca369 (`runs/release_1_4.rst`): sign-off's runs of both revisions inside its `make signoff`, revision A's `--release` run after it, and the project's checks that it ran. The commits after 38ca369 change only documents, records and the pending list. Timing uses the SRAMs' typical-only views with a 10% derate, so paths through a macro are estimates, and so are power and IR drop.

| target | specification | revision A | revision B |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (`--release`, 28 passed) | SIGNOFF OPEN (`--record`, 27 passed): `[frozen]` open on M1, V4 and M5 (`signoff/pending`) |
| core clock at SS | 888.8 ps, 27 ps setup uncertainty | WNS +12.6 ps (func, SS); release target +25 ps missed | WNS +12.1 ps (func, SS) |
| hold at FF | 10 ps uncertainty | +5.2 ps (func and shift, FF) | +5.2 ps |
| scan shift | 100 MHz | 16 chains, 8,412 flops with the 162 spare flops, shift clean | chains unchanged, shift clean |
| slew | 320 ps data, 60 ps at clock pins (TT) | clock pins 59.0 ps at TT at most | same clock tree |
| port skew | 44.4 ps from the mean at the port registers | 38.9 ps at SS, 39.8 ps at FF; 0 of 294 over | same clock tree |
| routing | M1 to M7, no overflow, no violation | M2 to M7, no overflow, 0 router violations, 0 DRC violations | 0 DRC violations; 43 nets routed again and 7 trimmed by the ECO |
| static IR drop | 2.5% per rail | 0.93% (6.5 mV) VDD, 0.88% VSS | 0.93% VDD, 0.88% VSS |
| die area | at most 42,000 um2 | 41,780 um2 | the same outline |
| power, sign-off's workload | clock at most 6.0 mW, block at most 74.0 mW | 71.32 mW, within both limits | 71.32 mW |
| SRAM clock lead (plan) | at least 45 ps at FF | 9 of the 13 macros with launch registers, 48.2 to 76.1 ps (the head RAM has none); banks b0 to b3 14.7 to 20.6 ps, missed, with hold at their inputs +11.2 ps or more at FF | same clock tree |
| clock insertion and skew (project targets) | insertion at most 400 ps at SS; skew at most 80 ps at SS and 60 ps at FF | clk 275.7 to 382.6 ps at SS; skew 106.9 ps at SS and 79.6 ps at FF, missed (the ramp's branch, `signoff/pending`); 72 registers one buffer below another leaf, missed | same clock tree |
| hold cells after the post-route repair | at most 1,500 | 535 | 535 (the ECO adds none) |
| symbol throughput, worst interval | 4,700 cycles with `NUM_CMUL` = 2, 3,300 with 3 | 4,424 and 3,144 cycles (`make throughput`, prefixes 1022, 1022, 0, 0) | the same RTL path |
| ECO size | at most 60 cells added, 200 moved | n/a | 0 added, 0 moved, 0 removed, 0 resized; 24 spares used |
| spare cells (plan) | spare groups within 21 um of every register | 81 groups, 1,701 cells, 201.9 um2 (2.16% of cell area), farthest register 18.8 um; `make spare-check` passed | 24 used in groups g039, g009, g038, g051 and g011 (`doc/spare_cells.csv`) |
| cells | about 50,000 | 66,062 after synthesis | 66,096 after synthesis |
| ramp loop slack | recorded at sign-off | +94.4 ps (SS, extracted) | +109.3 ps (SS, extracted) |

## Status

Closed: specification, interface and review tables (`doc/`), the reference model for both revisions, the RTL with the window's held start (commit 5c6121d) and its tests (the window unit test and `make throughput`), the top-level testbench and unit tests, constraints for `func` and `shift`, the flow from synthesis to GDS with scan, clock gates and their SRAM twins, the reset bypass delay, port register leaves, a repair stage on the routed wires and a clock buffer flavour stage after it (`doc/floorplan.rst`, section Branch and leaf balance), the spare-cell plan and its check (`doc/floorplan.rst`, section Spare cells; `make spare-check`), revision B as a metal-only change on the spares with its patch, trim, routing step and tests (`runs/eco_metal.rst`), the hand-off views of both revisions with their load check (`doc/integration.rst`), the project's own checks, and the sign-off of revision A in release 1.4.

RTL: revision A is the RTL of commit d049c5c with two changes, four registered copies of the engine's radix-2 select (commit d00394a, `runs/closure.rst`) and the window's held start (commit 5c6121d). Revision B is `eco/continue.patch` on top of it. Revision B's ECO is made by the same scripts on every new revision A, so no script or patch of an earlier layout is left over.

Open:

- Revision B cannot hold M1: every new connection to a cell pin lands a V1 via, and all of ASAP7's signal pins are on M1 (`signoff/pending`). On the release 1.4 build it also lost four VIA45 (V4 and M5) on nets that only lose pins but whose trim was refused, because a kept part of the wire stood within 72 nm of a lost pin; they were routed again on M2 to M4. On the spare trial it held V4 to V7 and M5 to M7 (`runs/eco_metal.rst`). Keeping pin access to the spares at the base is not done (review E11).
- Setup at SS is +12.6 ps against the release target of +25 ps. In the flow's timing the worst path runs from `u_ramp.m_axis_tvalid` into the CHANNEL registers (`u_apb.channel_5[22]`), and the post-route repair did not raise it.
- Project targets that sign-off does not check, missed on the release 1.4 tree (`signoff/pending`): clock skew 106.9 ps at SS and 79.6 ps at FF against 80 and 60 ps (the ramp's branch); 72 registers one buffer below another leaf, because the port leaf stage fed three ramp leaves from a leaf net; and the lead of banks b0 to b3, 14.7 to 20.6 ps at FF against 45 ps, with hold at their inputs still +11.2 ps or more.
- The port leaf stage judges its moves on incremental global routes, which put leaves up to 25 ps from where the full route puts them (`runs/release_1_4.rst`, section Port leaf trials). The port registers are now set on the extracted wires by the clock flavour stage.
- Revision B's `--release` run was not made, since `[frozen]` is open. The release 1.4 build was not one uninterrupted `make signoff` from an empty folder: its stages up to detailed routing came from the first build.
- Release 1.1's clock wire length was not measured before its build folder was lost, so the before-and-after table in `runs/clock_power.rst` gives it for release 1.2 and the routed trial only.
- The weaknesses that the tests and their authors found are listed in `doc/verification.rst`.

## Tools

The flow needs Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with numpy, GNU make, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/rxfft.toml` (revision A) and `signoff run signoff/rxfft_eco.toml` (revision B) counts as signed off.

## Use

| command | what it does |
|---|---|
| `make place THREADS=8` | synthesis, floorplan, power grid, scan, placement into `build/flow` |
| `make cts`, `make reset_bypass`, `make global_route` | clock tree with the SRAM clock gates, branch and leaf balance and the chains stitched by leaf, reset bypass delay, global route |
| `make route`, `make gds` | detailed route, repair on the routed wires with incremental routing, fill, clock buffer flavours for port skew and clock slew, GDS |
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
| `make throughput` | worst symbol interval with prefixes 1022, 1022, 0 and 0, with `NUM_CMUL` = 2 and 3 |
| `make revb-bench`, `make revb-units` | revision B's bench runs, and its unit test and ramp comparison |
| `make lockstep`, `make loop-slack` | ramp comparison, loop slack at the trial netlist |
| `make image`, `make image-final`, `make image-clock`, `make image-spares` | the placement density, the routed layout, the routed clock nets and the spare groups pictures |
| `make spare-check`, `make spare-check-mutant`, `make spare-list` | the spare groups against the plan (cover, ties, clock leaf and chain of each spare flop); three broken copies must fail; the hand-off list of every spare |

Test command: `make ci`
