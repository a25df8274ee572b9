# rxfft

`rxfft` is the upstream OFDMA receive FFT of a cable headend receiver. It takes two complex samples a cycle from the channelizer, drops each symbol's prefix, folds the windowed roll-off head onto the symbol tail, transforms 2048 points in place with block floating point, and rotates the granted subcarriers by a per-grant phase ramp before they leave one a cycle toward the equalizer. Settings and tables are written over APB3 on their own clock. The block is built in ASAP7 for 1.125 GHz at SS with 14 SRAM macros on a notched outline.

![Routed layout of revision A from the release 1.8 build (make image-final), signal wires and macros without the supply grid](doc/layout.png)

![Clock nets of revision A from the release 1.8 build (make image-clock), from the clock ports to the register and SRAM clock pins, over the macros](doc/clock_tree.png)

![Spare groups of revision A from the release 1.8 build (make image-spares), red over the placed cells and the macros](doc/spare_cells.png)

Release 1.8 has the RTL of release 1.4 and a new layout of both revisions. The post-route repair no longer runs `repair_design`, which reads the routed nets as wire loads there, and repairs setup and hold with the release's setup floor of 25 ps as margin. The clock flavour stage gives the data paths faster flavours of the same cells up to that floor and room for its clock swaps, keeps the floor in its port and skew swaps, and takes skew candidates at both corners (`runs/release_1_8.rst`, review E21). The build is one uninterrupted `make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record` at commit aba74b1 in a fresh clone with an empty build folder. Revision A is signed off: SIGNOFF PASS from the record run inside it (27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record not applicable), with setup at SS +41.3 ps. Revision B, the continue-bit ECO in metal alone on revision A's spare cells, is at SIGNOFF OPEN from its record run (27 passed), with `[frozen]` open on M1 alone, which a metal-only change on this kit cannot hold (`signoff/pending`); its setup at SS is +41.2 ps. Every macro with launch registers meets the SRAM clock lead of 45 ps at FF. Clock skew is 76.4 ps at SS, which meets its target of 80 ps, and 67.5 ps at FF, which misses its target of 60 ps.

Releases 1.7 (`runs/release_1_7.rst`), 1.6 (`runs/release_1_6.rst`), 1.5 (`runs/release_1_5.rst`), 1.4 (`runs/release_1_4.rst`), 1.2 (commit f4834e7, `runs/release_1_2.rst`, both revisions signed off, without spare cells), 1.3 (`runs/release_1_3.rst`), 1.1 (`runs/release_1_1.rst`) and 1.0 (`runs/release.rst`) are the earlier records.

## Targets and results

Figures are from the release 1.8 build at commit aba74b1 (`runs/release_1_8.rst`): sign-off's record runs of both revisions inside its `make signoff`, and the project's checks that it ran. The commits after aba74b1 change documents, pictures, the spare list and the sign-off record only. Timing uses the SRAMs' typical-only views with a 10% derate, so paths through a macro are estimates, and so are power and IR drop.

| target | specification | revision A | revision B |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (`--record`, 27 passed) | SIGNOFF OPEN (`--record`, 27 passed): `[frozen]` open on M1 alone, 46 VIA12 new or gone (`signoff/pending`) |
| core clock at SS | 888.8 ps, 27 ps setup uncertainty; release target +25 ps | WNS +41.3 ps (func, SS), `m_axis_tready` to `u_desc_queue.receive_count[1]` | WNS +41.2 ps (func, SS), the same path; worst path into `spare_g039_sdfh_1` (`load_phi`) +238.3 ps |
| hold at FF | 10 ps uncertainty | +4.8 ps (func and shift, FF) | +4.5 ps |
| scan shift | 100 MHz | 16 chains, 8,406 flops with the 156 spare flops, shift clean | chains unchanged, shift clean |
| slew | 320 ps data, 60 ps at clock pins (TT) | data 289.6 ps at FF at most; clock pins 56.6 ps at TT at most | same clock tree |
| port skew | 44.4 ps from the mean at the port registers | 38.5 ps at SS, 40.3 ps at TT, 42.0 ps at FF; 0 of 294 over | same clock tree |
| routing | M1 to M7, no overflow, no violation | M2 to M7, no overflow, 0 router violations and 0 DRC violations at sign-off | 0 router violations and 0 DRC violations at sign-off; 42 nets routed again and 7 trimmed by the ECO, none with a gap |
| static IR drop | 2.5% per rail | 0.93% (6.5 mV) VDD, 0.88% VSS | 0.93% VDD, 0.88% VSS |
| die area | at most 42,000 um2 | 41,780 um2 | the same outline |
| power, sign-off's workload | clock at most 6.0 mW, block at most 74.0 mW | 71.38 mW, clock 3.67 mW | 71.38 mW, clock 3.68 mW |
| SRAM clock lead (plan) | at least 45 ps at FF | met: banks a0 to a3 68.6 to 81.7 ps, b0 to b3 45.4 to 49.9 ps, the other 5 macros with launch registers 62.1 to 71.5 ps (the head RAM has none); hold at every macro input +35.5 ps or more at FF | same clock tree |
| clock insertion and skew (project targets) | insertion at most 400 ps at SS; skew at most 80 ps at SS and 60 ps at FF; no register below another leaf | clk 285.1 to 361.5 ps at SS; skew 76.4 ps at SS, met, and 67.5 ps at FF, missed (`signoff/pending`); 0 registers below another leaf | same clock tree |
| hold cells after the post-route repair | at most 1,500 | 515 | 515 (the ECO adds none) |
| symbol throughput, worst interval | 4,700 cycles with `NUM_CMUL` = 2, 3,300 with 3 | 4,424 and 3,144 cycles (`make throughput`, prefixes 1022, 1022, 0, 0) | the same RTL path |
| ECO size | at most 60 cells added, 200 moved | n/a | 0 added, 0 moved, 0 removed, 0 resized; 23 spares used |
| spare cells (plan) | spare groups within 21 um of every register | 78 groups, 1,638 cells, 194.5 um2 (2.08% of cell area), farthest register 18.85 um; `make spare-check` passed | 23 used in groups g039, g038, g007 and g009 (`doc/spare_cells.csv`) |
| cells | about 50,000 | 66,062 after synthesis | 66,096 after synthesis |
| ramp loop slack | recorded at sign-off | +178.9 ps (SS, extracted) | +197.4 ps (SS, extracted) |

## Status

Closed: specification, interface and review tables (`doc/`), the reference model for both revisions, the RTL with the window's held start (commit 5c6121d) and its tests (the window unit test and `make throughput`), the top-level testbench and unit tests, constraints for `func` and `shift`, the flow from synthesis to GDS with scan, clock gates and their SRAM twins, the reset bypass delay, port register leaves, a repair stage on the routed wires and a flavour stage after it for the data paths and the clock buffers (`doc/floorplan.rst`, sections Branch and leaf balance and SRAM clocks), room for the continue change in every timing stage (`doc/floorplan.rst`, section Spare cells), the spare-cell plan and its check (`make spare-check`), revision B as a metal-only change on the spares with its patch, trim, gap routing and tests (`runs/eco_metal.rst`), the hand-off views of both revisions with their load check (`doc/integration.rst`), the project's own checks, the sign-off of revision A, the release's setup floor of +25 ps in both revisions, clock skew at SS and the SRAM clock lead.

RTL: revision A is the RTL of commit d049c5c with two changes, four registered copies of the engine's radix-2 select (commit d00394a, `runs/closure.rst`) and the window's held start (commit 5c6121d). Revision B is `eco/continue.patch` on top of it. Revision B's ECO is made by the same scripts on every new revision A, so no script or patch of an earlier layout is left over.

Open:

- Revision B cannot hold M1: every new connection to a cell pin lands a V1 via, and all of ASAP7's signal pins are on M1 (`signoff/pending`). Its `--release` run was not made. Keeping pin access to the spares at the base is not done (review E11).
- Clock skew misses its target at FF, 67.5 ps against 60 ps (`signoff/pending`); at SS it is 76.4 ps against 80 ps. The earliest register is the ramp's output port register `u_ramp.m_axis_tdata[8]`, on a leaf that is already RVT below the ramp's level-1 buffer, and the latest at FF is `u_ramp.u_rotator.re_scaled[17]`, so the ramp's branch alone sets the skew. The clock flavour stage stops where every swap left at either corner's ends gains nothing or grows the skew at the other corner.
- The post-route repair's incremental detailed route left 231 markers in its own report, and the stage goes on past them; sign-off's routing and DRC checks on the final database passed. The difference was not traced (`runs/release_1_8.rst`).
- The port leaf stage judges its moves on incremental global routes, which put leaves up to 25 ps from where the full route puts them (`runs/release_1_4.rst`, section Port leaf trials).
- Release 1.1's clock wire length was not measured before its build folder was lost, so the before-and-after table in `runs/clock_power.rst` gives it for release 1.2 and the routed trial only.
- The weaknesses that the tests and their authors found are listed in `doc/verification.rst`.

## Tools

The flow needs Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with numpy, GNU make, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/rxfft.toml` (revision A) and `signoff run signoff/rxfft_eco.toml` (revision B) counts as signed off.

## Use

| command | what it does |
|---|---|
| `make place THREADS=8` | synthesis, floorplan, power grid, scan, placement into `build/flow` |
| `make cts`, `make reset_bypass`, `make global_route` | clock tree with the SRAM clock gates, branch and leaf balance and the chains stitched by leaf, reset bypass delay, global route |
| `make route`, `make gds` | detailed route, repair on the routed wires with incremental routing, fill, cell flavours for setup on the data paths and clock buffer flavours for port skew, clock skew and clock slew, GDS |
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
