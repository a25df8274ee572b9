# rxfft

`rxfft` is the upstream OFDMA receive FFT of a cable headend receiver. It takes two complex samples a cycle from the channelizer, drops each symbol's prefix, folds the windowed roll-off head onto the symbol tail, transforms 2048 points in place with block floating point, and rotates the granted subcarriers by a per-grant phase ramp before they leave one a cycle toward the equalizer. Settings and tables are written over APB3 on their own clock. The block is built in ASAP7 for 1.125 GHz at SS with 14 SRAM macros on a notched outline.

![Routed layout of revision A from the release 1.5 build (make image-final), signal wires and macros without the supply grid](doc/layout.png)

![Clock nets of revision A from the release 1.5 build (make image-clock), from the clock ports to the register and SRAM clock pins, over the macros](doc/clock_tree.png)

![Spare groups of revision A from the release 1.5 build (make image-spares), red over the placed cells and the macros](doc/spare_cells.png)

Release 1.5 has the RTL of release 1.4 and a new layout of both revisions. The clock tree no longer takes a leaf net as a tap, raises late leaves one at a time, gives the SRAM twins a faster clock path, and trims skew and port skew by clock buffer flavour on the routed database. Revision B's ECO keeps wire above M4 on nets that lose or gain pins and routes only the gap (`runs/release_1_5.rst`, review E15 to E18). The build is `make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record` at commit 7bd11e2 in a fresh clone. Its stages up to the post-route repair came from a first build at commit 873c5f6, run from an empty folder with the same inputs to those stages, which was stopped once its clock flavour stage left a port register 47.1 ps from the mean at FF. Revision A is signed off: SIGNOFF PASS from the record run inside `make signoff` (27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record not applicable), and SIGNOFF PASS from `signoff run signoff/rxfft.toml --release` afterwards on the same build folder at commit bb27b79 (28 passed, the record within 2%). Revision B, the continue-bit ECO in metal alone on revision A's spare cells, is at SIGNOFF OPEN: its record run inside `make signoff` read SIGNOFF FAIL only on the two pending rows for V4 and M5, which it no longer fails, and with those rows removed (commit cd813a9) `signoff run signoff/rxfft_eco.toml` on the same build folder gave SIGNOFF OPEN, 28 checks passed, with `[frozen]` open on M1 alone (`signoff/pending`).

Releases 1.4 (`runs/release_1_4.rst`), 1.2 (commit f4834e7, `runs/release_1_2.rst`, both revisions signed off, without spare cells), 1.3 (`runs/release_1_3.rst`), 1.1 (`runs/release_1_1.rst`) and 1.0 (`runs/release.rst`) are the earlier records.

## Targets and results

Figures are from the release 1.5 build at commit 7bd11e2 (`runs/release_1_5.rst`): sign-off's record runs of both revisions inside its `make signoff`, and the project's checks that it ran. The commits after 7bd11e2 change only documents, records and the pending list, and the `--release` run of revision A and the second run of revision B were made on the same build folder at cd813a9 and bb27b79. Timing uses the SRAMs' typical-only views with a 10% derate, so paths through a macro are estimates, and so are power and IR drop.

| target | specification | revision A | revision B |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (`--record`, 27 passed; `--release`, 28 passed) | SIGNOFF OPEN (28 passed, run at commit cd813a9 on the same build): `[frozen]` open on M1 alone (`signoff/pending`); the record run read SIGNOFF FAIL on two stale pending rows |
| core clock at SS | 888.8 ps, 27 ps setup uncertainty | WNS +22.2 ps (func, SS); release target +25 ps missed | WNS +6.9 ps (func, SS), at the continue flop `spare_g039_sdfh_1` |
| hold at FF | 10 ps uncertainty | +3.9 ps (func and shift, FF) | +3.9 ps |
| scan shift | 100 MHz | 16 chains, 8,412 flops with the 162 spare flops, shift clean | chains unchanged, shift clean |
| slew | 320 ps data, 60 ps at clock pins (TT) | clock pins 58.2 ps at TT at most | same clock tree |
| port skew | 44.4 ps from the mean at the port registers | 28.2 ps at SS, 33.2 ps at TT, 41.6 ps at FF; 0 of 294 over | same clock tree |
| routing | M1 to M7, no overflow, no violation | M2 to M7, no overflow, 0 router violations, 0 DRC violations | 0 DRC violations; 42 nets routed again and 10 trimmed by the ECO, 2 of them with a gap routed to their kept wire |
| static IR drop | 2.5% per rail | 0.93% (6.5 mV) VDD, 0.88% VSS | 0.93% VDD, 0.88% VSS |
| die area | at most 42,000 um2 | 41,780 um2 | the same outline |
| power, sign-off's workload | clock at most 6.0 mW, block at most 74.0 mW | 71.41 mW, clock 3.70 mW | 71.41 mW, clock 3.70 mW |
| SRAM clock lead (plan) | at least 45 ps at FF | all 13 macros with launch registers, 48.4 to 81.2 ps (the head RAM has none); hold at every macro input +36.4 ps or more at FF | same clock tree |
| clock insertion and skew (project targets) | insertion at most 400 ps at SS; skew at most 80 ps at SS and 60 ps at FF; no register below another leaf | clk 295.7 to 369.8 ps at SS; skew 74.1 ps at SS, and 65.1 ps at FF, missed (`signoff/pending`); 0 registers below another leaf | same clock tree |
| hold cells after the post-route repair | at most 1,500 | 568 | 568 (the ECO adds none) |
| symbol throughput, worst interval | 4,700 cycles with `NUM_CMUL` = 2, 3,300 with 3 | 4,424 and 3,144 cycles (`make throughput`, prefixes 1022, 1022, 0, 0) | the same RTL path |
| ECO size | at most 60 cells added, 200 moved | n/a | 0 added, 0 moved, 0 removed, 0 resized; 24 spares used |
| spare cells (plan) | spare groups within 21 um of every register | 81 groups, 1,701 cells, 201.9 um2 (2.16% of cell area), farthest register 18.8 um; `make spare-check` passed | 24 used in groups g039, g009, g038, g051 and g011 (`doc/spare_cells.csv`) |
| cells | about 50,000 | 66,062 after synthesis | 66,096 after synthesis |
| ramp loop slack | recorded at sign-off | +86.9 ps (SS, extracted) | +97.3 ps (SS, extracted) |

## Status

Closed: specification, interface and review tables (`doc/`), the reference model for both revisions, the RTL with the window's held start (commit 5c6121d) and its tests (the window unit test and `make throughput`), the top-level testbench and unit tests, constraints for `func` and `shift`, the flow from synthesis to GDS with scan, clock gates and their SRAM twins, the reset bypass delay, port register leaves, a repair stage on the routed wires and a clock buffer flavour stage after it (`doc/floorplan.rst`, sections Branch and leaf balance and SRAM clocks), the spare-cell plan and its check (`doc/floorplan.rst`, section Spare cells; `make spare-check`), revision B as a metal-only change on the spares with its patch, trim, gap routing and tests (`runs/eco_metal.rst`), the hand-off views of both revisions with their load check (`doc/integration.rst`), the project's own checks, the sign-off of revision A, and the SRAM clock lead and delayed-register targets, which the release 1.4 layout had missed.

RTL: revision A is the RTL of commit d049c5c with two changes, four registered copies of the engine's radix-2 select (commit d00394a, `runs/closure.rst`) and the window's held start (commit 5c6121d). Revision B is `eco/continue.patch` on top of it. Revision B's ECO is made by the same scripts on every new revision A, so no script or patch of an earlier layout is left over.

Open:

- Revision B cannot hold M1: every new connection to a cell pin lands a V1 via, and all of ASAP7's signal pins are on M1 (43 VIA12 new or gone on the release 1.5 build, `signoff/pending`). It held V4 to V7 and M5 to M7 this time, so its record run inside `make signoff` read SIGNOFF FAIL only on the two pending rows for V4 and M5 that no longer had anything under them, which were then removed (commit cd813a9). Its `--release` run was not made, since M1 is open. Keeping pin access to the spares at the base is not done (review E11).
- Revision B's setup is +6.9 ps at SS, at the continue flop (`spare_g039_sdfh_1`) from `u_ramp.stall`, against +22.2 ps in revision A.
- Setup at SS is +22.2 ps against the release target of +25 ps. The worst path runs from the input `m_axis_tready` into `u_ramp.m_axis_tuser[18]`.
- Clock skew at FF is 65.1 ps against the project's 60 ps target, with the ramp's east registers the latest and the window's input registers the earliest (review C1, `signoff/pending`). At SS it is 74.1 ps, within 80 ps.
- The release 1.5 build was not one uninterrupted `make signoff` from an empty folder. The first build, from an empty folder at commit 873c5f6, was stopped during its sign-off runs when its clock flavour stage had left a port register at +47.1 ps at FF, over sign-off's 44.4 ps. The build at commit 7bd11e2 took the first build's stages up to the post-route repair, whose inputs are the same at both commits, and ran the fixed stage and everything after it.
- The port leaf stage judges its moves on incremental global routes, which put leaves up to 25 ps from where the full route puts them (`runs/release_1_4.rst`, section Port leaf trials). Routed, the ramp's port registers came 51.0 ps late at FF before the clock flavour stage brought them to 41.6 ps.
- Release 1.1's clock wire length was not measured before its build folder was lost, so the before-and-after table in `runs/clock_power.rst` gives it for release 1.2 and the routed trial only.
- The weaknesses that the tests and their authors found are listed in `doc/verification.rst`.

## Tools

The flow needs Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with numpy, GNU make, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/rxfft.toml` (revision A) and `signoff run signoff/rxfft_eco.toml` (revision B) counts as signed off.

## Use

| command | what it does |
|---|---|
| `make place THREADS=8` | synthesis, floorplan, power grid, scan, placement into `build/flow` |
| `make cts`, `make reset_bypass`, `make global_route` | clock tree with the SRAM clock gates, branch and leaf balance and the chains stitched by leaf, reset bypass delay, global route |
| `make route`, `make gds` | detailed route, repair on the routed wires with incremental routing, fill, clock buffer flavours for port skew, clock skew and clock slew, GDS |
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
