Release 1.1 run
===============

Release 1.0 (``runs/release.rst``) went out with port skew open. This record is the rebuild that closes it. The build was made in a fresh clone with an empty build folder, at eight threads: ``make signoff`` started at commit 132aa67 and built revision A from synthesis to the post-route repair. The clone was moved to commit 9ed3f8e, which removed the pending list and changed no stage input, after its sign-off run of revision A had started. That build kept four pins over the slew limit (below), so the repair stage was changed at commit 9bafd7f and run again in a second clone that took over the first clone's stages up to detailed routing by a copy of the build folder. Their content stamps are unchanged by that commit, so only the repair stage and what follows were made again. Every stage's content stamp is that of commit 9bafd7f, and this record's figures come from that build unless a line says otherwise.

Revision A, stage by stage
--------------------------

======================  ========  =========  ============  =========  ===========  ==========================
stage                   time      setup WNS  setup TNS     hold       hold cells   note
======================  ========  =========  ============  =========  ===========  ==========================
synthesis               94 s      n/a        n/a           n/a        n/a          66,355 cells (sign-off)
global placement        846 s     n/a        n/a           n/a        n/a
placement               87 s      +28.3 ps   0             n/a        n/a
tree, before repair     687 s     -79.3 ps   -79.3 ps      n/a        n/a          port registers undelayed
tree, repaired                    +5.5 ps    0             n/a        2,570        all HB1 or HB2
reset bypass            209 s                              +18.2 ps   8 more       shift mode, both corners
port leaves             296 s     -25.6 ps   -68.8 ps                              15 leaves moved, on global routes
global route, first     698 s     -25.2 ps   -47.4 ps      n/a                     no overflow
global route, repaired            +5.3 ps    0             +5.0 ps    3,408
detailed route          3,720 s                                                    0 violations, 481,355 um
routed, extracted                 +27.1 ps   0             -8.9 ps
repaired and rerouted   2,320 s   +31.2 ps   0             +4.5 ps    3,578        405 nets, 0 violations
======================  ========  =========  ============  =========  ===========  ==========================

Timing in this table is the flow's own: setup at SS and hold at FF in the functional mode, on placement estimates, global routes or extracted wires as the stage has them. The times are those of the first clone, except the repair stage's, which is the second clone's; the first clone's slower stages ran beside a CI run. The reset bypass stage reports the worst hold or removal slack from each reset port in shift mode:

::

    apb_presetn: 7 delay cells, worst hold or removal slack -275.2 ps before, 41.1 ps after
    rst_n: 1 delay cells, worst hold or removal slack -11.5 ps before, 18.2 ps after

The port leaf stage's report (``build/flow/reports/5_port_clock.rpt``):

::

    round 1, before: 292 port registers, worst at SS +46.2 ps (u_ramp.m_axis_tdata[31]$_DFFE_PP_/CLK)
    round 1, before: 292 port registers, worst at FF +52.7 ps (u_ramp.m_axis_tdata[31]$_DFFE_PP_/CLK)
    round 2, before: 292 port registers, worst at SS +33.4 ps (u_ramp.m_axis_tdata[21]$_DFFE_PP_/CLK)
    round 2, before: 292 port registers, worst at FF +39.1 ps (u_ramp.m_axis_tdata[21]$_DFFE_PP_/CLK)
    after: 292 port registers, worst at SS -23.8 ps (u_engine.u_bfly.g_cmul[1].u_cmul.re_cos_high[14]$_DFFE_PP_/CLK)
    after: 292 port registers, worst at FF +21.3 ps (u_buffer.gen_bank[6].request_wdata[63]$_DFFE_PP_/CLK)

On the routed wires before the repair, extracted, the worst port register read +36.3 ps at SS (``u_buffer.gen_bank[6].request_wdata[63]``) and +37.6 ps at FF (``u_ramp.user8[5]``), against 44.4 ps. That figure is from a diagnostic session that is not part of the flow; sign-off's figures are below.

Post-route repair
-----------------

The first build's repair stage (commit 9ed3f8e) added 198 cells, resized 2 and routed 401 nets again, with setup +31.2 ps and hold +4.5 ps, but left four pins of one net in ``g_cmul[1]`` at up to 326.1 ps against the 320 ps slew limit at SS. Its sign-off run failed electrical on them (and on the two stale port-skew rows and the record, see the next section). The cause and the fix are in ``runs/closure.rst``, section *Slew on the routed wires*. The second build's repair stage resized two BUFx2 to BUFx3 on the routed parasitics:

::

    round 1: u_engine.u_bfly.g_cmul\[1\].u_cmul.g1345_ on _31014_ from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L
    round 1: u_engine.u_bfly.g_cmul\[1\].u_cmul.g248_ on _29992_ from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L
    pins over 320 ps at SS after resizing: 0

In all it added 198 cells, 28 buffers for slew among them, took the hold cells from 3,409 to 3,579, moved or resized 4 and routed 405 nets again, with no router violation and no pin over the slew limit in the flow's own report.

Sign-off of revision A
----------------------

The first build's ``make signoff`` run of revision A read the pending list of release 1.0, whose two port-skew rows no longer matched a failure, and the record of release 1.0:

::

    SIGNOFF FAIL rxfft (not signed off): 26 passed; failed: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
        fail pending/port_skew/func/*: nothing fails under the pending row rxfft:clocks:port_skew/func/*: remove the row
        fail slew/func/SS: 4 pins over; worst u_engine.u_bfly.g_cmul[1].u_cmul.g7143_/A1 0.3261 ns (at most 0.32)
        fail setup_slack_ns: 0.025823, recorded as 0.005739 (within 0.0178)

The pending list was removed (commit 9ed3f8e), and the record's slack figures were renewed from that build, whose stages equal those of commit 9ed3f8e, with ``signoff run signoff/rxfft.toml --record --only slack`` (commit f9d1b59). On the second build, ``signoff run signoff/rxfft.toml --release`` at commit f9d1b59 gave:

::

    SIGNOFF PASS rxfft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

========================  ===================================================
figure                    revision A, release 1.1 build
========================  ===================================================
setup at SS, func         +25.7 ps
setup at TT, FF, func     +135.4 ps, +189.0 ps
setup at SS, shift        +380.5 ps
hold, worst of all        +4.3 ps (FF, func and shift)
slew, capacitance         no pin over
port skew, func, clk      36.1 ps at SS, 37.2 ps at TT, 37.4 ps at FF; 0 of 292 over
port skew, apb_pclk       2.5 ps at SS, 0 of 80 over
clock skew                156.0 ps (sign-off's figure)
routing, DRC              0 router violations, 0 DRC violations
IR drop per rail          0.93% (6.5 mV)
power                     75.0 mW, 51.8 mW in the SRAMs
cells placed              70,836
cell area                 9,651.4 um2
wire length               479,229 um
die area                  41,780 um2
coverage                  99.4% lines, 99.1% branches
mutants                   90% (control 95%)
symbol cycles             4,424
========================  ===================================================

The worst port registers are ``u_buffer.gen_bank[6].request_wdata[63]`` at SS and TT and ``u_ramp.user8[5]`` at FF, the same two that the diagnostic session found on the routed wires before the repair. In shift mode every scan port register counts, against a bound of 500 ps: 116.8 ps at SS on ``u_buffer.gen_bank[3].request_unload``, a launch register of bank A3.

Own checks of revision A
------------------------

``make signoff`` in the second clone was stopped after revision A's sign-off run had been started twice beside the ECO (the plain run and the ``--release`` run): the ECO's session was killed by the kernel for memory in its detailed route, with both sign-off runs' tools beside it. The plain run was stopped with it. The project's checks were then run one by one with the same make targets and the same views as ``make signoff`` passes them, at four threads:

=========================  ==================================================================
check                      result in the release 1.1 build
=========================  ==================================================================
scan-shift                 16 chains, 8,249 flops, 1,114 shifts on clk and 190 on apb_pclk
scan-shift-mutant          pass: the broken netlists each fail
fourstate, mutant          pass, and the mutant fails
clock-targets              16 passed: 13 SRAM leads 51.9 to 69.1 ps at FF, the head RAM with port launch registers only (hold +30.3 ps), SLVT 0.1%
loop-slack-final           +105.4 ps (revision A, SS, extracted), no path from m_axis_tready
check-final                10 passed: floorplan and scan targets on the finished layout
views A                    both corners load (``make signoff``'s own step)
views-check-mutant         pass: both broken views fail
revb-bench                 pass
revb-units                 pass
unit-mutants               pass
report-paths               stall into bank A0 +231.7 ps at SS, +204.3 ps of hold at FF
=========================  ==================================================================

The flow's path report (``make report-paths``, on the views' SPEF with the flow's constraints) has the worst setup path at SS from ``s_axis_tuser[0]`` to ``u_window.u_input.data[12]`` at +31.2 ps, and the worst hold path at FF inside the ramp's rotator, ``u_ramp.u_rotator.im_sin_high[14]`` to ``im_sin_high[40]``, at +4.5 ps:

::

    Startpoint: s_axis_tuser[0] (input port clocked by clk)
    Endpoint: u_window.u_input.data[12]$_DFF_P_
                          -27.0 1168.8   clock uncertainty
                          -18.6 1150.2   library setup time
                                1150.2   data required time
                                -1119.0   data arrival time
                                  31.2   slack (MET)

    Startpoint: u_ramp.u_rotator.im_sin_high[14]$_DFFE_PP_
    Endpoint: u_ramp.u_rotator.im_sin_high[40]$_DFFE_PP_
                           10.0  270.6   clock uncertainty
                          -19.2  251.5   clock reconvergence pessimism
                            4.8  256.2   library hold time
                                 256.2   data required time
                                -260.7   data arrival time
                                   4.5   slack (MET)

Sign-off's setup figure (+25.7 ps) is lower than the flow's; sign-off's own timing scripts are not compared here.

Revision B
----------

The ECO stage (``make eco``, 2,815 s) added 20 cells, moved or resized none, removed none and routed 46 nets again, with setup at +29.3 ps in its own report. ``make views-check`` on revision B's views passed. Its sign-off run with the release bars cannot write the record (sign-off refuses ``--release`` with ``--record``), so the slack rows of revision B's record were renewed first with ``signoff run signoff/rxfft_eco.toml --record --only slack`` on this build (commit acda39c). ``signoff run signoff/rxfft_eco.toml --release`` at commit acda39c then gave:

::

    SIGNOFF PASS rxfft_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +25.5 ps at SS (+135.1 ps at TT, +380.4 ps in shift mode), hold +3.9 ps at FF, no slew or capacitance pin over at any corner (worst 273.0 ps at SS), port skew 36.6 ps at SS, 37.9 ps at TT and 37.9 ps at FF with 0 of 292 over, 0 router and 0 DRC violations, IR drop 0.93%, power 75.0 mW, 70,856 cells placed, 9,653.4 um2, 479,413 um of wire. The frozen table (clock tree, pins, pin order, outline) found no change, and the goals read 20 cells added and 0 moved.

Revision B's own checks, run one by one after the ECO with the same make targets:

=========================  ==================================================================
check                      result in the release 1.1 build
=========================  ==================================================================
views B                    both corners load
scan-shift-eco             16 chains, 8,250 flops, 1,114 shifts on clk and 190 on apb_pclk
loop-slack-eco             +113.6 ps (revision B, SS, extracted on revision B's SPEF)
macros-frozen, mutant      the 14 SRAMs unmoved in revision B; a copy with one moved fails
=========================  ==================================================================

Not run or not judged
---------------------

- ``make signoff`` did not run through in one piece on this build. Its steps up to revision A's views ran in it; revision A's plain sign-off run was stopped with it, and the ECO, revision B's views, both revisions' own checks and both ``--release`` runs were run one by one with the same make targets and commands.
- Antenna rules do not exist for the kit, and DRC judges windows of the layout with stock markers in rules that are broken in the stock cells, as in release 1.0.
- The continue limit cases run in ``make revb-bench`` only, not in sign-off's bench of revision B.

Version 1.1 is the commit that holds this record with both verdicts.
