Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan. Each fault below was shown by a concrete case. A second review of the plan added S1 to S4. The clock structure of release 1.2 (plan, section Clocking) was reviewed in the same way before its first full run, which added C1 to C6. The spare-cell plan of release 1.3 (plan, section Spare cells) was reviewed in the same way before its first full run, which added E1 to E10; E11 to E13 are faults that the release 1.3 runs showed afterwards, E14 one that a directed case showed in the RTL after release 1.3, E15 to E18 faults that the release 1.4 layout showed, E19 one that the release 1.5 layout showed, E20 one that the first build of release 1.7's flow showed, and E21 one that the release 1.7 layout showed. The table keeps the case, its severity, the fix now in the specification, and the test or run that covers it. Status says whether that test or run has passed on the current design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A word holds two bins about 1,024 apart. A reload that writes a word once its first bin is read overwrites the other bin before the unload reads it.
     - high
     - The window holds the body until the unload's last read. Prefix and head are taken during the unload.
     - ``model/check_addressing.py`` (ownership); RTL assertion in ``fft_buffer``; bench run ``workload`` at the 640-sample prefix
     - passed (model check, buffer assertion and workload run, commit d049c5c)
   * - R2
     - Continue across an exclusion band keeps a phase that never advanced over the gap, and synthesis removes an unused bit 63.
     - high
     - The walk steps every bin from the first to the last segment. The ramp raises RSVD_SEEN from its own copy of bit 63. The reload select is a register set a cycle ahead.
     - bench case ``split_eco`` in both revisions; netlist check that bit 63 reaches the ramp
     - passed on RTL in both revisions: revision A's bench runs and netlist check (``runs/ramp_loop.rst``), revision B's bench with ``split_eco`` and the continue cases (``make revb-bench``, 20 runs) and its lockstep comparison (``make revb-units``, ``runs/ramp_lockstep.rst``)
   * - R3
     - A ramp that stalls on registered state pops descriptors and ends unloads early, so ``desc_ready`` and ``s_axis_tready`` move.
     - high
     - Visible events are committed in the first version's cycle from a pending flop and the raw pin. The skid keeps bubbles in place.
     - lockstep comparison of the first and restructured ramp at every port (``runs/ramp_lockstep.rst``)
     - passed (``runs/ramp_lockstep.rst``)
   * - R4
     - Regions shorter than their macros with halos. The engine region overlapped the notch.
     - high
     - Regions derived from LEF sizes and halos in the floorplan script. Sine table on the south edge.
     - floorplan check in CI; first placement record
     - passed (``runs/placement.rst``, ``runs/flow_checks.rst``)
   * - R5
     - A closed clock gate keeps its registers from seeing the synchronous reset, so ``m_axis_tvalid`` stays X.
     - high
     - Every clock gate's enable includes its domain's reset.
     - four-state simulation (``tests/fourstate``); bench run ``resets``
     - passed (``make fourstate``, bench run ``resets``)
   * - R6
     - A 50 ps SRAM clock lead set at SS is 27 ps at FF and misses the macros' 50 ps hold.
     - medium
     - Size the lead at FF (at least 45 ps) and recheck macro input setup at SS.
     - clock tree run record, hold at FF on macro pins
     - passed on the release 1.8 build: every macro with launch registers leads them by 45.4 ps or more at FF (banks b0 to b3 45.4 to 49.9 ps), and every macro meets hold at FF at its inputs (+35.5 ps or more) with setup at SS met (+52.6 ps or more, ``make clock-targets``, ``runs/release_1_8.rst``)
   * - R7
     - Reading and writing a pair's four words over two cycles each makes 15 stages, and a second crossbar stage breaks 16.
     - medium
     - Count per pair with one crossbar stage each way: 13 of 16.
     - RTL assertion in ``fft_engine``; placed timing of the crossbar
     - passed for the assertion in every bench run. Placed WNS +16.2 ps with ideal clocks (``runs/placement.rst``), and setup met at SS on the routed block of both revisions (+5.7 and +2.0 ps, ``runs/release.rst``)
   * - R8
     - With ``NUM_CMUL`` = 2 the six-channel workload fails the fixed 3,300-cycle limit.
     - medium
     - The throughput limit and the workload follow ``NUM_CMUL``.
     - bench run ``workload``, figure ``bench_symbol_cycles``
     - passed with ``NUM_CMUL`` = 2 (4,424 cycles against 4,700, the locked goal since the limits were revised)
   * - S1
     - After symbol 1 the input pauses. A swap that needs both buffers done never happens, and symbol 1 is never output.
     - high
     - Each buffer has its own state (EMPTY, FULL, BUSY, DONE). A transformed symbol is unloaded when its transform ends.
     - bench run ``pause``; every case ends without further input
     - passed (bench run ``pause``)
   * - S2
     - A symbol without grants has no descriptor, so the unload waits or takes the next symbol's descriptors.
     - high
     - Every symbol has at least one descriptor. An empty descriptor ends the symbol without output.
     - bench case ``segments`` (empty symbol followed by a granted one)
     - passed (bench case ``segments``)
   * - S3
     - A descriptor or a transformed buffer that arrives during a stall is seen one step apart by the two ramp versions, so the output moves by a cycle.
     - medium
     - Every step reads the queue head and the unload turn through registers loaded the cycle before, held in a stall by the first version only.
     - lockstep comparison with descriptors held back into stalls
     - passed (``runs/ramp_lockstep.rst``)
   * - S4
     - Resetting one domain alone leaves the toggles unequal, so an APB write is lost, repeated or invented, depending on the parity of earlier transfers.
     - high
     - Each end of the handshake is held in reset while either reset is asserted. Accesses during a core reset end with PSLVERR.
     - APB unit test and bench run ``resets``, after odd and even transfer counts
     - passed (APB unit test, bench run ``resets``)
   * - C1
     - On global routes the ramp's branch spreads over 123 ps at SS. Its upper buffers sit beside the sine table at x 131 to 138 um and its registers at x 187 to 242 um, so leaves hang on 80 to 110 um stems with up to 190 ps of slew at TT. The tree's skew reads 136.1 ps at SS and 105.0 ps at FF with the latest register at 472.4 ps, and 15 port registers lie beyond 44.4 ps of the mean. The balance steps decide on placement estimates, which read the ramp 40 to 90 ps early.
     - high
     - Open. Four attempts failed (``runs/clock_power.rst``): every branch buffer moved to the middle of its loads, the same with the gates moved too, the tree wires buffered every 60 um, and the branch built again alone from a gate among its registers, which gave the same tree. The east group of the ramp's registers needs leaves fed from a buffer of its own inside the ramp region, with the balance decided on global-route parasitics. The port leaf stage now retaps a late leaf to land near the mean instead of moving it a whole level, which kept the ramp's port registers within the bound on global routes (-38.8 and +37.3 ps).
     - ``make clock-targets`` on the routed layout; sign-off clocks (port skew)
     - port skew passed at sign-off in release 1.8 (38.5 ps at SS, 40.3 ps at TT, 42.0 ps at FF); the project's clock skew target is met at SS and missed at FF on the release 1.8 layout (76.4 ps at SS and 67.5 ps at FF, both set by the ramp's branch), and stays open
   * - C2
     - The enable paths of the ramp's gate and of buffer B's gate and twin lose 230 to 300 ps to skew. Repaired to +1.4 ps on global routes, a fresh global route read -5.3 ps at the ramp's gate (``u_ramp.m_axis_tvalid`` at 475.6 ps into 171.3 ps) and at buffer B's twin, whose tap had climbed onto the clock port's own net.
     - high
     - The global route stage repairs setup to a 10 ps margin and reports every gate's worst enable path on the global routes. A twin's tap stops at the root buffer.
     - ``5_grt_gate_enables.rpt``; sign-off slack
     - passed in release 1.2: every gate enable +10.4 ps or more on the global routes, and sign-off setup +31.3 ps at SS
   * - C3
     - The integration notes named ``scan_chains.txt`` as the chain order, which no longer matches the netlist once the chains are stitched again by leaf.
     - medium
     - The notes name ``scan_chains_cts.txt`` for revision A and the ECO folder's list for revision B.
     - ``make scan-shift`` reads ``scan_chains_cts.txt``
     - fixed in the text; scan shift passed on the tree-stage netlist with that list
   * - C4
     - The lead is a difference of mean arrivals, while a macro's hold check takes the early launch against the late capture with 5% derate each way. Bank b0's 59.5 ps of lead at FF is 34.2 ps in its hold check, so a 45 ps lead could leave a direct register-to-pin path 2 to 6 ps short.
     - low
     - The plan states the floor as hold at FF at every macro input, which ``make clock-targets`` checks. The twin shares the root buffer with its registers.
     - ``make clock-targets``
     - passed at the tree stage (+28.2 ps or more), on global routes (+44.4 ps or more) and on the extracted release 1.2 layout (+31.8 ps or more)
   * - C5
     - Stitched by leaf, chains 0 to 5 have 545 flops and 6 to 14 have 544. If ``u_ramp.reload`` fell in a 545-flop chain, revision B's flop would make it 546 and the chains would differ by two, unchecked. ``reload``'s leaf already drives 24 registers, so the ECO flop makes 25.
     - low
     - The ECO stops when the chain that takes the new flop would be more than one flop longer than the shortest core chain. The 25th register on one leaf is allowed (34.6 ps of slew at SS).
     - ECO chain check, seen to fail on a chain list with the target in the long chain
     - passed in the release 1.2 build (``reload`` in chain 10, which the new flop takes to one flop over the shortest)
   * - C6
     - The plan named the sine table's address as its tightest input (it is the read enable from ``u_ramp.stall``), and ten leaves span more than the 40 um bound, up to 50 um.
     - low
     - Text corrected.
     - none
     - fixed in the text
   * - E1
     - The ECO disconnects a used spare's inputs from the tie, but the spares and the tie nets are ``dont_touch`` and ODB refuses the change (ODB-0370, ODB-0369 and ODB-0372 on the tree-stage database).
     - high
     - The ECO lifts ``dont_touch`` from each spare it uses, and from the tie net only while a pin leaves it. Free spares keep the flag.
     - revision B patch step on revision A's final database; ``make spare-check`` on revision B
     - fixed in ``eco/continue.tcl``; on the release 1.3 build the patch used 22 spares with no cell added, moved or removed (sign-off goals), and ``make spare-check`` on revision B passed every item but register cover, which a used group loses by design (``runs/release_1_3.rst``)
   * - E2
     - The plan froze M1 and M5 to M7 but gave no way to route only the changed nets on M2 to M4 with every other wire held, and said nothing of a touched net's own M5 wiring. Three of the 45 nets that release 1.2's ECO routed again had M5 wire or V4 vias, and its router put 138 of 1,201 um on M5 and M6.
     - high
     - A routing step of its own holds every other net and routes only the nets whose pins changed, on M2 to M4. Each attempt at holding the upper layers is recorded.
     - sign-off ``[frozen]`` with ``base_layers`` and ``layers`` on revision B
     - partly met: on the spare trial, three attempts (nets held as special wires, ties at a buffer's input, trimmed wires for nets that only lose pins) held M5 to M7 and V4 to V7; on the release 1.3 build three VIA45 were lost on nets routed again, and M1 cannot be held on this kit (``runs/eco_metal.rst``, ``signoff/pending``)
   * - E3
     - Measured to a group's farthest cell, 155 of 8,249 registers were beyond the 18 um of the plan, the worst 21.9 um, since a group spreads by up to 7 um in legalization and two registers stand in SRAM pin channels.
     - high
     - The distance is 21 um, from the corrected budget (E7). The lattice keeps 5 um for the group's extent, and after detailed placement any register beyond 21 um of every cell of a complete group gets a group of its own, inside a pin channel if need be.
     - ``make spare-check``, register cover
     - passed on the release 1.3 build's final database (77 groups, farthest register 19.12 um)
   * - E4
     - A new descriptor field bit is a whole column of the queue (23 flops and about 100 gates for bit 5 in release 1.2), since synthesis removes the unread bits 62:60, so the groups near the queue cannot implement it.
     - medium
     - The plan states that a new descriptor field is a base-layer change, beyond the spares.
     - none
     - fixed in the text
   * - E5
     - A spare flop is clocked from the register nearest to it, so only some groups near ``u_ramp.reload`` have a flop behind the ramp's gate, and the plan set no rule for a change.
     - medium
     - A change takes a spare flop behind the same gate as the register it stands for, and stops when none is free within 21 um.
     - ECO report; ``make spare-check`` clock item and its mutant
     - rule in the text and the ECO; on the release 1.3 build ``load_phi`` took ``spare_g042_sdfh_1`` on a leaf of the ramp's gate, and ``make spare-check`` passed its clock item on both revisions
   * - E6
     - The continue change takes 24 spares from three groups, not one, and the plan did not say that a change may span groups.
     - medium
     - The plan says so, and the ECO reports each spare with its distance.
     - ECO report
     - fixed in the text
   * - E7
     - The budget allowed one spare level, while three spare levels stand ahead of ``load_phi``, and ``L`` = 33.5 um gives 52.3 ps, not 49.8 ps.
     - low
     - Arithmetic corrected (49.8 ps at 32.1 um, ``d`` = 21.4 um). A change with more than one level in the loop is timed on its own.
     - sign-off setup on revision B
     - fixed in the text; revision B of the release 1.3 build met setup at SS with +9.3 ps in the flow and sign-off's slack check, ramp loop +116.9 ps
   * - E8
     - The table of the continue change's cells counted three INVx1 where the ECO report lists four.
     - low
     - Table corrected.
     - none
     - fixed in the text
   * - E9
     - The cost was unstated, and the spares serve no function in revision A without a written reason.
     - low
     - The plan gives the reason, and the release record gives the area, power and hold cells with and without spares.
     - ``runs/spare_cells.rst``; sign-off power
     - reason in the text; release 1.3 build: 71.34 mW with clock 3.58 mW against release 1.2's 71.18 and 3.51 mW, 862 hold cells against 1,259, spare area 2.04% (``runs/release_1_3.rst``)
   * - E10
     - The loop that sets the distance stands between the window, the queue and the engine, not in the southeast ramp region. The integration notes still gave the chain lengths and chain 10 of release 1.2.
     - low
     - Text corrected. The chain table is renewed from the release build.
     - ``make scan-shift``
     - fixed: loop place in the text, chain table from the release 1.3 build
   * - E11
     - Found in the release 1.3 runs, not by the review: revision A's router runs other nets' M2 wire over the pins of free spares, so a used spare's pin can be blocked by a held wire. On the release 1.3 database the scratch route ended with a short against ``net1809`` and end-of-line keep-outs, and a corner patch left a Min Width marker.
     - medium
     - The routing step routes the held nets named in the router's remaining violations, or in a marker that no patch repairs, with the changed ones (at most three runs). A released net loses any wire above M4. Keeping pin access to the spares at the base (a routing blockage or a reserved access point) is not done.
     - ``make eco`` on the release build; sign-off ``[frozen]`` layers
     - open: three held nets were routed again on the release 1.3 build (one a clock leaf net on M2 to M4)
   * - E12
     - Found in the trial ECO runs: sign-off's ``cells_added`` counted the two tie-high spares that revision B connected, since a netlist of revision A does not list a cell whose only pin is open.
     - medium
     - Revision B takes its constant one from a spare inverter on the group's tie-low net, which revision A's netlist lists.
     - sign-off goal ``cells_added`` on revision B
     - fixed: 0 cells added on the trial and on the release 1.3 build
   * - E13
     - Found in the release 1.3 build: with the spares in the base, revision A's clock tree misses sign-off's port skew (49.4 ps against 44.4 ps) and clock-pin slew at TT (86.2 ps at seven pins of one leaf), and setup at SS falls from +31.3 to +11.2 ps.
     - high
     - A stage on the routed database swaps clock buffers between threshold voltages, which needs no new wire: port register leaves more than 40 ps from the mean take a slower or faster flavour, and the drivers of clock pins over 59 ps at TT a faster one (``doc/floorplan.rst``, section Branch and leaf balance).
     - sign-off clocks and slack on revision A
     - clocks and slack passed on the release 1.8 build (port skew 42.0 ps at FF, clock-pin slew 56.6 ps at TT, setup +41.3 ps at SS, ``runs/release_1_8.rst``)
   * - E14
     - Found after release 1.3, not by the review: while any enabled channel had prefix 0 and no buffer was free, the window held ``s_axis_tready`` low between symbols, since a start for that channel would be a body beat. A start on a channel of prefix 1022 then waited for the unload's last read, and prefixes 1022, 1022, 0 and 0 ran at up to 3,600 cycles a symbol with ``NUM_CMUL`` = 3 against 3,300 (``make throughput`` on the RTL of commit 7b0765d).
     - high
     - Between symbols the window takes every beat while RUN is set. A start on a channel of prefix 0 that meets no free buffer is held in the pin registers as body beat 0, with ``s_axis_tready`` low until the buffer is free (interface, section Symbol input).
     - window unit test, cases ``prefix_zero`` and ``prefix_wait`` (``make units``); ``make throughput`` with ``NUM_CMUL`` = 2 and 3
     - passed on the RTL of commit 5c6121d; the window cases and the run with ``NUM_CMUL`` = 3 failed on the RTL before it
   * - E15
     - Found on the release 1.4 layout: the port leaf stage took any tree net of a branch as a tap and hung three ramp leaves (72 registers) on another leaf's net, ``clknet_leaf_23_u_ramp.ramp_clk``, one buffer below that leaf.
     - medium
     - No stage takes a leaf net as a tap, a leaf net being one that clocks at least as many registers and macros as it feeds buffers. The tree stage and the port leaf stage stop if any leaf buffer is fed from a leaf net (``doc/floorplan.rst``, section Branch and leaf balance).
     - the stages' own check, which fails on release 1.4's ``5_port.odb``; ``make clock-targets`` (delayed registers)
     - passed on the release 1.8 build: the stages' check passed at the tree and port leaf stages, and ``make clock-targets`` counts 0 delayed registers
   * - E16
     - Found on the release 1.4 layout: banks b0 to b3 led their launch registers by 14.7 to 20.6 ps at FF against 45 ps. Their write-data registers sat beside the buffer branch's level-1 buffer and were clocked 18 ps earlier than on the release 1.3 placement, while the twin's clock path, 136 um from its tap at the root buffer, was unchanged.
     - medium
     - The macro clock path takes SLVT cells, an ICGx8DC twin and BUFx6f lead buffers (``doc/floorplan.rst``, section SRAM clocks).
     - ``make clock-targets`` (SRAM lead and hold at FF)
     - passed on the release 1.8 build: b0 to b3 lead by 45.4 to 49.9 ps at FF, with hold at their inputs +35.5 ps or more
   * - E17
     - Found on the release 1.4 layout: clock skew grew to 106.9 ps at SS and 79.6 ps at FF. The late leaf step raised an ungated leaf from +27 ps to 46 ps under the mean, the earliest of all registers once routed, and raised twelve to fourteen ramp leaves onto one net at once, so that they gained nothing.
     - medium
     - Late leaves are raised one at a time and kept only if they land nearer the mean. The clock flavour stage trims skew on the routed database (``doc/floorplan.rst``, section Branch and leaf balance).
     - ``make clock-targets`` (clock skew)
     - met at SS and failed at FF on the release 1.8 build: 76.4 ps at SS and 67.5 ps at FF, with a port register of the ramp the earliest and registers of the ramp's rotator the latest (C1)
   * - E18
     - Found on the release 1.4 layout: revision B lost four VIA45. Two nets had their trim refused by the 72 nm rule, a trim removed a VIA45 jumper on the branch to the lost loads, and a net that gained a spare's input was routed again whole.
     - medium
     - The trim keeps wire above M4 on a net that loses or gains pins, cuts out a kept path near a lost pin instead of refusing, and routes only the gap to the kept wire (``runs/eco_metal.rst``, section Gap routing).
     - sign-off ``[frozen]`` on revision B
     - passed on the release 1.8 build: V4 to V7 and M5 to M7 held every shape (no VIA45 lost), with 7 nets trimmed and none given a gap; M1 stays open, since every new connection lands a V1 via
   * - E19
     - Found on the release 1.5 layout: revision B's setup at SS fell to +6.9 ps at the spare flop that becomes ``u_ramp.load_phi``, from ``u_ramp.stall`` through the next state of ``next_reserved`` and three spare levels. The stall flop's leaf, shared with the ramp's output registers, stayed on a long stem, and no stage of revision A timed the path, since its spares are tied off there.
     - medium
     - Every timing stage of revision A times the D pins of ``reload``, ``next_reserved`` and ``walking``, whose next-state nets the continue change reads, with the release floor and three spare levels (130 ps) added to the clock's setup uncertainty (``doc/floorplan.rst``, section Spare cells, Distance).
     - sign-off timing (setup at SS) on revision B
     - passed on the release 1.8 build: revision B's worst path into ``load_phi`` has +238.3 ps at SS on the ECO's own extraction, and its worst setup is +41.2 ps on a path of revision A's own
   * - E20
     - Found on the first build of release 1.7's flow (commit 8593cdb): revision B's ``net1593`` had partial parasitics at every corner. Its trim had dropped the M2 segment that joined two VIA23, since a 23 nm patch over the 8 nm gap between their enclosures joined them in the trim's graph, while extraction builds the network from segments and vias alone; five of its 32 pins were left apart from the driver. The routing step's open-pin check ran on changed nets only and counted patches as joins.
     - high
     - In the trim a patch joins nothing, and a trimmed wire that leaves any pin outside its gap apart from the rest through its segments and vias is refused, so the net is routed again whole (``eco/trim.tcl``, ``open_pins`` in ``eco/wires.tcl``).
     - sign-off parasitics on revision B; ``open_pins``, which reports ``net1593`` open on revision B's database of the 8593cdb build
     - passed on the release 1.8 build: sign-off's parasitics check passed on revision B at all three corners, and the trim refused ``net1593``, which was routed again whole
   * - E21
     - Found on the release 1.7 layout: setup at SS fell to +14.5 ps in both revisions, from +24.7 and +24.9 ps in release 1.6, and clock skew at FF rose to 71.0 ps, over release 1.3's 70.5 ps. The post-route repair ran ``repair_design``, which reads the routed nets as wire loads there; one of its 30 buffers split bank 6's read select behind ``load_slew4010`` and took setup from +21.7 to +8.4 ps once routed. No stage aimed at the release floor, and the clock flavour stage kept swaps down to +10 ps, took skew candidates from the SS ends alone and refused swaps that moved the worst port register by 0.1 ps.
     - medium
     - The post-route repair runs no ``repair_design`` and repairs setup and hold with the release floor as setup margin. The clock flavour stage gives the data paths the floor and 15 ps of room by faster flavours before its clock swaps and the floor again after them, keeps the floor in its port and skew swaps, takes skew candidates at both corners and above the earliest leaf, compares in tenths of a picosecond, and lets a skew swap take the worst port register to 42.4 ps (``doc/floorplan.rst``, section Branch and leaf balance).
     - sign-off timing (setup at SS) on both revisions; ``make clock-targets`` (clock skew)
     - passed for setup on the release 1.8 build (+41.3 ps in revision A, +41.2 ps in revision B, ``runs/release_1_8.rst``); clock skew 76.4 ps at SS meets its target and 67.5 ps at FF misses its 60 ps, better than the 70.5 ps stated for it (C1)
