Clock structure and power
=========================

Release 1.1 bought the SRAMs' clock lead on the register side. The tree stage moved the registers that launch each macro's inputs behind up to four BUFx4 on leaves of their own (597, 409, 308 and 301 registers in four rounds, 283 delay buffers), so the macros looked early. That cost skew (156.0 ps at SS and 83.9 ps at FF over all registers), insertion (296 to 452 ps at SS), 3,578 hold cells after the post-route repair, and clock power (7.26 mW of 75.04 mW on sign-off's workload). The tree also drove about 8.5 registers from each BUFx8 leaf and balanced its levels with 827 dummy loads.

This release clocks the macros early from their own side of the tree and balances the registers (plan, section Clocking). The trials below ran the tree stage on the placed database of commit fbb373f (placement is unchanged by the later commits), each in a folder of its own at four threads, with ``make clock-targets``-style figures read on the placement estimates.

Trials at the tree stage
------------------------

=====  ===============================================  ==========  ==============  ==============  ==============  ========================
run    change                                           hold cells  skew SS / FF    insertion SS    leaves          result
=====  ===============================================  ==========  ==============  ==============  ==============  ========================
T0     release 1.1's tree settings, no SRAM steps       n/a         105.1 / n/a     325 to 430 ps   982, 8.4 each   803 loads that drive nothing
T1     no dummy loads                                   n/a         104.4 / n/a     325 to 430 ps   982, 8.4 each   the same arrivals, kept
T2     leaves of 24 registers within 40 um              n/a         84.3 / n/a      347 to 431 ps   364, 22.7 each  440 tree buffers, kept
C1     twins, T2's leaves, gates moved to their flops   1,853       n/a             n/a             364             leads 58 to 78 ps at FF
C2     C1 without moving the gates to their registers   1,854       n/a             n/a             364             the same tree: moving dropped
C3     C1 with leaves of 16 within 30 um                1,592       n/a             n/a             531
R1     C2 with chains stitched by leaf                  646         122.2 / 85.5    349 to 471 ps   360
R2     R1 with leaves of 16 within 30 um                547         98.5 / 65.4     353 to 451 ps   531             17% more clock power
R3     R1 with a tap buffer for each twin               526         90.6 / 67.0     352 to 443 ps   360
R4     R3, late leaves raised twice, onto gates too     2,938       n/a             n/a             360             setup -134.8 ps, dropped
R5     R3, late leaves raised once, not onto gates      469         94.6 / 51.8     352 to 447 ps   360             window 405 to 447 ps
R6     R5 with late branches raised                     413         62.2 / 40.3     352 to 414 ps   360             committed (305558d)
=====  ===============================================  ==========  ==============  ==============  ==============  ========================

Skew and insertion in this table are the latest arrival at SS (and earliest at FF) over the registers on ``clk``, from a diagnostic script. ``make clock-targets`` takes each register midway between its early and late clock paths and reads R6 at 53.1 ps of skew at SS, 46.7 ps at FF and 330 to 383 ps of insertion at SS.

What decided each step:

- T0 and T1. 803 of the tree builder's cells drove nothing (307 BUFx4, 223 BUFx8, the rest inverters). Without them (``-dont_use_dummy_load``) no branch moved by more than 4 ps.
- T2. The leaf bound of 24 registers within 40 um cut the leaves from 982 to 364 and the tree buffers from 1,145 to 440. The sizing is derived in the plan.
- Twin drive. A twin of the gate driving four bank clock pins itself (25 fF each) gave 450 ps of transition at SS. Each pin now has a BUFx4 beside it, and the twin's output transition is 61 ps.
- Twin tap. On T1's tree, a twin on the same net as buffer A's gate gave 0 to 2 ps of lead at FF, 42 to 44 ps five levels up and 65 to 67 ps six levels up. The levels above that gate are the delay buffers that balance its shallow branch, so they cost no wire.
- C1 and C3. 1,031 of C3's 1,592 hold cells drove scan inputs. Of the shifts between flops, 1,081 of 5,459 between leaves took hold cells and none of 2,774 inside a leaf, which led to the chains being stitched again by leaf (R1, R2).
- R1 against R2. Leaves of 16 gave less skew but 17% more clock power on the tree stage's estimate (5.59 against 4.76 mW, default activity), so the leaves of 24 stay and the skew is taken by the balance steps.
- R3. With the twins' long wires on trunk nets, every register below them arrived later (insertion up to 471 ps); a BUFx12f beside each tap took it to 443 ps and the skew from 122 to 91 ps.
- R4. Raising late leaves in two rounds put leaves onto the window gate's output (an ICGx1), which then drove them, and the repaired tree missed setup by 134.8 ps with 2,938 hold cells.
- R5 and R6. One round of late leaves, never onto a gate, fixed the ramp (358 to 412 ps) but left the window's whole branch late (405 to 447 ps). Raising the window's gate one level (R6) balanced it.

Global route
------------

R6 taken through the reset bypass, port leaf and global route stages in its own folder:

::

    round 1, before: 293 port registers, worst at SS +51.2 ps (u_ramp.m_axis_tuser[17]$_DFFE_PP_/CLK)
    round 1, before: 293 port registers, worst at FF +46.3 ps (u_ramp.m_axis_tuser[17]$_DFFE_PP_/CLK)
    after: 293 port registers, worst at SS -38.6 ps (u_ramp.m_axis_tuser[7]$_DFFE_PP_/CLK)
    after: 293 port registers, worst at FF +27.9 ps (u_ramp.m_axis_tuser[17]$_DFFE_PP_/CLK)
    5_grt: hold cells 413 before, 618 after (610 delay cells)
    5_grt: WNS 1.4 ps, TNS 0.0 ps

On the global routes the output stream registers at the east edge come 46 to 51 ps late, where the placement estimates had them balanced, so the port leaf stage is still needed. It moves whole leaves one level up, which overshoots: the ramp's leaves land up to 39 ps early at SS. R3's tree in the main build folder ended the same stage at -53.9 ps at SS, beyond the 44.4 ps bound, and R6 at -38.6 ps.

The review of the clocking plan (review C1 and C2) took R6's databases further with ``make clock-targets`` on the global routes:

=================================  ===========  ===========  ====================  ========================
database                           skew SS      skew FF      latest register SS    ramp branch SS / FF
=================================  ===========  ===========  ====================  ========================
tree stage, placement estimates    53.1 ps      46.7 ps      383.2 ps              49.4 / 43.9 ps
reset bypass, global routes        95.5 ps      75.7 ps      431.7 ps              76.5 / 64.8 ps
port leaves, global routes         105.5 ps     77.5 ps      433.6 ps              105.5 / 72.8 ps
fresh global route of 5_grt        136.1 ps     105.0 ps     472.4 ps              123.0 / 88.6 ps
=================================  ===========  ===========  ====================  ========================

The ramp's upper buffers stand at x 131 to 138 um and its registers at x 187 to 242 um, so its leaves hang on 80 to 110 um stems, with up to 190 ps of slew at TT on the global routes. On the same fresh global route the ramp gate's enable read -5.3 ps (``u_ramp.m_axis_tvalid`` at 475.6 ps into the gate at 171.3 ps), as did buffer B's twin, whose tap had climbed onto the clock port's net. The global route stage now repairs setup to a 10 ps margin and reports every gate's enable path, and a twin's tap stops at the root buffer.

Attempts at the ramp's branch, each run in a folder of its own:

- R7. Every buffer that drives buffers moved to the middle of its loads, the lowest first. The gates stayed, so each gate then drove a long wire to its first buffer. The window's branch came out late enough for the port leaf stage to end at +252.8 ps at SS (``u_window.u_input.data[39]``), and setup at -331.9 ps before the global route repair. Dropped.
- R8. R7 with the gates moved to the middle of their loads as well. Buffer B's gate then sat two levels below the root, and its twin reached only 8.6 ps of lead at FF at the root. Dropped before global routing.
- R9. R6 with the tree builder buffering every tree wire longer than 60 um (``-distance_between_buffers 60``), and the review's fixes in. The tree stage left 372 hold cells and the mean insertion at 370 ps, but on the global routes the output stream registers still came 58.9 ps late at SS and 59.8 ps at FF, and the port leaf stage, moving leaves onto the new wire buffers' nets, ended at +343.7 ps at SS. Dropped.

- R10. R6 with the ramp's branch taken apart, its gate moved to the middle of its 1,293 registers and the branch built again by the tree builder for that net alone, in a session of its own (a second build in the same session stopped with CTS-0065). Every figure of the tree stage came out equal to R6's to the tenth of a ps, so the builder places a gated branch from its sinks alone, wherever the gate stands. Dropped.

- R11 and R12. R6 with each group of two or more leaves standing more than 60 um from their driver moved onto a new BUFx12f among them. Fed from a gate's output where the level above was a gate (R11), buffer B's and the window's branches came 80 and 177 ps late and the tree stage left 1,734 hold cells. Fed only from buffers (R12), the branch balance then raised buffer B's gate so high that its twin reached 24.7 ps of lead at FF. Both dropped.
- R13, at the port leaf stage. Sign-off's port skew failure named a ramp register 48.1 ps early, where the stage had moved its leaf a whole level up. On the routed trial's reset bypass database, a stage that moves each late leaf onto the tree net of its own branch whose arrival, with the new wire counted, lands it nearest the mean, moved four ramp leaves (estimates -13.8 to +11.1 ps) and ended at -38.8 ps at SS (``u_desc_queue.desc_ready``, which no move touched) and +37.3 ps at FF, against -38.6 and +27.9 ps before; the global route stage after it ended at +11.7 ps of setup with 553 hold cells and every gate enable +17 ps or more. This stage is now the flow's port leaf stage (commit 6faf7ff). It has not been through detailed routing and sign-off.

None of the four tree attempts fixed the branch. The ramp's registers form two groups, beside the sine table and at the east edge under buffer B. The middle of the branch lies at the foot of bank b0 (172, 37 um), and the builder's upper buffers stand at x 131 to 138 um. The next step is to build the east group's leaves from a buffer of their own inside the ramp region, with the port and leaf balance decided on global routes.

Routed trial
------------

The flow of commit eb1d7e1 (R6's tree, before the review's fixes) was taken from an empty build folder in a fresh clone to the finished layout with ``make gds`` at eight threads, and judged by ``make clock-targets`` on the flow's own extraction and by parts of sign-off (``--only slack,clocks,electrical,parasitics``, ``--only power,goals,ir`` and ``--only equiv``). ``make signoff`` was not run, and revision B was not made.

======================  =======  ====================================================================
stage                   time     result
======================  =======  ====================================================================
synthesis to placement  511 s    as before
tree                    419 s    413 hold cells, WNS +3.7 ps
reset bypass            131 s
port leaves             260 s    worst port register -38.6 ps at SS and +27.9 ps at FF after the moves
global route            286 s    618 hold cells, WNS +1.4 ps, no overflow
detailed route          2,146 s  0 violations
repair, final           1,418 s  648 hold cells, 52 cells added, 103 nets routed again, WNS +23.9 ps
======================  =======  ====================================================================

::

    NOTE clk insertion at SS: min 281.6, mean 336.2, max 385.1 ps over 8170 registers
    FAIL clk skew at SS: 103.5 ps over 8170 registers, limit 80.0 ps
    FAIL clk skew at FF: 72.0 ps over 8170 registers, limit 60.0 ps
    PASS clk insertion at SS: 385.1 ps at u_ramp.u_rotator.re_cos_high[13]$_DFFE_PP_/CLK, limit 400.0 ps
    PASS delayed registers: 0, limit 0
    NOTE clk skew behind u_ramp.u_clock_gate.u_icg, 1293 registers: SS 103.5 ps, FF 72.0 ps
    18 passed, 2 failed

Every other branch stays within 38 ps at SS. All 14 SRAMs pass: 58.5 to 75.8 ps of lead at FF over launch registers other than port registers, hold at FF +34.4 ps or more at every macro input, and setup at SS +124.9 ps or more.

::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.048071 ns (at most 0.04444), u_ramp.m_axis_tuser[7]$_DFFE_PP_/CLK at 0.2882, mean 0.3362; 27 of 293 port registers over
    figures: period_ns=0.8888 setup_slack_ns=0.020813 hold_slack_ns=0.004005

Equivalence of the final netlist with the synthesized one passed with the twin gates in it. Port skew fails on the early side: the port leaf stage raised the output stream registers' leaves by a whole level and a long wire.

=========================================  =========================================  ==========================================
figure                                     release 1.1                                routed trial (flow of eb1d7e1)
=========================================  =========================================  ==========================================
SRAM lead at FF (launch registers other    51.9 to 69.1 ps                            58.5 to 75.8 ps, hold met at every macro
than port registers)                                                                  input at FF, setup at SS +124.9 ps or more
launch registers delayed for a macro       1,615 moves in four rounds                 none
clk skew over all registers                156.0 ps SS, 83.9 ps FF                    103.5 ps SS, 72.0 ps FF (the ramp's branch)
clk insertion at SS                        296 to 452 ps                              282 to 385 ps
hold cells after the post-route repair     3,578                                      648
setup at SS, sign-off                      +25.7 ps                                   +20.8 ps
hold at FF, sign-off                       +4.3 ps                                    +4.0 ps
port skew, sign-off                        37.4 ps worst                              48.1 ps at SS, 27 of 293 over
power, sign-off's workload                 75.04 mW                                   71.12 mW
clock                                      7.26 mW                                    3.50 mW
sequential                                 7.85 mW                                    7.85 mW
combinational                              8.09 mW                                    7.93 mW
SRAMs                                      51.84 mW                                   51.84 mW
static IR drop                             0.93%                                      0.93%
tree buffers and dummy loads               1,129 tree buffers, 283 launch delay       445 tree buffers (352 BUFx8 leaves of
                                           BUFx4, 827 dummy loads                     22.9 registers, 93 BUFx12f), 5 twin
                                                                                      gates, 5 tap BUFx12f, 14 lead BUFx4, no
                                                                                      dummy loads (tree stage)
=========================================  =========================================  ==========================================

The buffer counts are the tree stage's. The release 1.1 figures are those of its record (``runs/release_1_1.rst``), except the power split, which was read from its sign-off report and is not in that record. The clock wire length and the clock tree picture of a release build are not recorded yet.

Second trial, current flow
--------------------------

The flow of commit 9c87c4e (the review's fixes and the new port leaf stage) was taken from the routed trial's placed database through ``make gds`` at twelve threads in the same clone. The run was stopped inside the post-route repair's incremental routing, before the final extraction, so it has no sign-off figures.

======================  =======  ====================================================================
stage                   time     result
======================  =======  ====================================================================
tree                    473 s    401 hold cells, WNS +2.7 ps; buffer B's twin at the root buffer, 48.4 to 49.3 ps at FF
reset bypass            118 s
port leaves             216 s    four ramp leaves retapped; -36.9 ps at SS and +37.9 ps at FF after, from +73.1 and +66.0 ps
global route            294 s    781 hold cells, WNS +12.4 ps (10 ps margin), every gate enable +12.4 ps or more
detailed route          1,593 s  0 violations
repair                  n/a      WNS -5.2 ps on the routed wires before it; 811 hold cells, 55 cells added, 114 nets to route again
======================  =======  ====================================================================


Release build
-------------

The release 1.2 build (``runs/release_1_2.rst``, commit f4834e7, eight threads from an empty build folder) is the flow of the second trial with the constraints read after the wires are timed in every stage (``runs/flow_signoff.rst``). Its port leaf stage retapped six leaves and left the port registers at +39.5 ps at SS and +42.2 ps at FF on the global routes; on the extracted layout sign-off reads 38.1 ps at SS, 30.2 ps at TT and 26.8 ps at FF. The port leaf stage stays in the flow: before it, the output stream registers stood +63.8 ps at SS and +57.2 ps at FF from the mean on the global routes, beyond the 44.4 ps bound, because the ramp's branch spreads as the tree stage's placement estimates did not show.

``make clock-targets`` on the release build's extracted layout (SPEF of revision A's views):

::

    NOTE clk insertion at SS: min 296.9, mean 335.0, max 392.7 ps over 8170 registers
    NOTE clk skew behind u_buffer.u_clock_gate_a.u_icg, 556 registers: SS 23.3 ps, FF 14.7 ps
    NOTE clk skew behind u_buffer.u_clock_gate_b.u_icg, 556 registers: SS 58.7 ps, FF 44.0 ps
    NOTE clk skew behind u_desc_queue.u_clock_gate.u_icg, 1371 registers: SS 15.8 ps, FF 14.5 ps
    NOTE clk skew behind u_engine.u_clock_gate.u_icg, 2726 registers: SS 49.7 ps, FF 38.7 ps
    NOTE clk skew behind u_ramp.u_clock_gate.u_icg, 1293 registers: SS 82.3 ps, FF 70.3 ps
    NOTE clk skew behind u_window.u_clock_gate.u_icg, 1291 registers: SS 36.3 ps, FF 31.3 ps
    NOTE clk skew ungated, 377 registers: SS 37.5 ps, FF 30.9 ps
    FAIL clk skew at SS: 95.8 ps over 8170 registers, limit 80.0 ps
    FAIL clk skew at FF: 76.4 ps over 8170 registers, limit 60.0 ps
    PASS clk insertion at SS: 392.7 ps at u_ramp.u_rotator.re_cos_high[13]$_DFFE_PP_/CLK, limit 400.0 ps
    PASS delayed registers: 0, limit 0
    18 passed, 2 failed

All 14 SRAMs pass: 51.0 to 83.1 ps of lead at FF over their launch registers other than port registers (bank b1 lowest), hold at FF +31.8 ps or more at every macro input (the window's roll-off table lowest) and setup at SS +134.5 ps or more (bank a0 lowest). The window's head buffer has only port registers among its launch registers.

``make clock-wire`` on the release build's revision A:

::

    NOTE clock cells BUFx12f_ASAP7_75t_L: 93
    NOTE clock cells BUFx4_ASAP7_75t_L: 14
    NOTE clock cells BUFx8_ASAP7_75t_L: 352
    NOTE clock cells ICGx1_ASAP7_75t_R: 6
    NOTE clock cells ICGx3_ASAP7_75t_L: 5
    NOTE clock cells: 470 on 472 nets
    CLOCK WIRE 16667 um on 472 nets from clk apb_pclk

Revision B reads 16,669 um on the same 472 nets: the ECO's flop joins an existing leaf net.
=========================================  =========================================  ==========================================
figure                                     release 1.1                                release 1.2
=========================================  =========================================  ==========================================
SRAM lead at FF (launch registers other    51.9 to 69.1 ps                            51.0 to 83.1 ps, hold met at every macro
than port registers)                                                                  input at FF (+31.8 ps or more), setup at
                                                                                      SS +134.5 ps or more
launch registers delayed for a macro       597 in the first round, 1,615 moves in     none
                                           four rounds
clk skew over all registers                156.0 ps SS, 83.9 ps FF                    95.8 ps SS, 76.4 ps FF (ramp branch 82.3
                                                                                      and 70.3 ps)
clk insertion at SS                        296 to 452 ps                              296.9 to 392.7 ps
hold cells after the post-route repair     3,578                                      1,259
worst setup skew into a clock gate's       312 ps at the tree                         239.1 ps at the tree (bank group A's twin,
enable                                                                                +33.6 ps of slack), least slack +2.7 ps
                                                                                      (the ramp's gate); 255.2 ps on the global
                                                                                      routes (the ramp's twin, +48.9 ps), least
                                                                                      slack +10.4 ps (the ramp's gate)
setup at SS, sign-off                      +25.7 ps                                   +31.3 ps
hold at FF, sign-off                       +4.3 ps                                    +4.6 ps
port skew, sign-off                        37.4 ps worst                              38.1 ps worst (SS)
power, sign-off's workload                 75.04 mW                                   71.18 mW
clock                                      7.26 mW                                    3.51 mW
sequential                                 7.85 mW                                    7.85 mW
combinational                              8.09 mW                                    7.97 mW
SRAMs                                      51.84 mW                                   51.84 mW
clock buffers and dummy loads              1,129 tree buffers (968 BUFx8 leaves,      445 tree buffers (352 BUFx8 leaves, about
                                           161 BUFx12f), 283 launch delay BUFx4,      23.2 registers each, and 93 BUFx12f, the
                                           827 dummy loads                            5 twins' tap buffers among them), 14 lead
                                                                                      BUFx4 at the SRAM clock pins, 6 gates and
                                                                                      5 twin gates; no launch delay buffer, no
                                                                                      dummy load
clock wire length                          not measured (build folder lost)           16,667 um on 472 nets
routed wire length, all nets               481,355 um                                 464,342 um
=========================================  =========================================  ==========================================

The release 1.1 figures are those of its record (``runs/release_1_1.rst``), except the power split, which was read from its sign-off report. Release 1.1's clock wire length was not measured before its build folder was lost; the routed trial of commit eb1d7e1, with the same tree structure as release 1.2, reads 16,498 um on 472 clock nets. Every register of a gated branch hangs below its gate at the tree's own balance, with no dummy load: the tree stage runs with ``-dont_use_dummy_load`` and balances levels by buffers on the shallow branches.
