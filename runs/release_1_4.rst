Release 1.4 run
===============

Release 1.4 changes the window so that a start on a channel of prefix 0 that meets no free
buffer is taken and held in the pin registers, and ``s_axis_tready`` no longer waits
between symbols while such a channel is enabled (commit 5c6121d, review E14). The change
adds one register to the window's control state and an enable to its 64 sample registers,
so both revisions were laid out again from synthesis. This record holds two builds: the
first on the flow of release 1.3, and the second with a stage added after the post-route
repair, which swaps clock buffers between threshold voltages on the routed database.

How the builds ran
------------------

First build: ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` at commit 4a09ab4 in a
fresh clone with an empty build folder. It ran uninterrupted from synthesis to both
sign-off runs and the project's checks. Port leaf trials (below) ran beside it at four to
six threads on copies of its databases.

Second build: ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` at commit 38ca369 in a
fresh clone. Its build folder started as a copy of the first build's stages from synthesis
to detailed routing, whose inputs are the same files at both commits (the stamps compare
their content), so ``make`` ran the post-route repair, the new clock flavour stage and
everything after it. The first build's project checks ran beside its repair stage.

First build, revision A
-----------------------

======================  ========  =========  ============  =========  ===========  ==========================================
stage                   time      setup WNS  setup TNS     hold       hold cells   note
======================  ========  =========  ============  =========  ===========  ==========================================
synthesis               54 s      n/a        n/a           n/a        n/a          66,062 cells
global placement        282 s     n/a        n/a           n/a        n/a          77 spare groups
placement               46 s      -125.6 ps  -125.6 ps     n/a        n/a          ideal clocks; scan path into a spare flop
tree, repaired          469 s     -0.6 ps    -0.6 ps       n/a        385
reset bypass            119 s                              +26.4 ps   9 more       shift mode, both corners
port leaves             221 s     -48.5 ps   -1,199.8 ps                           five of six leaf moves kept
global route, repaired  209 s     +10.5 ps   0             n/a        511
detailed route          1,933 s                                                    0 violations
routed, extracted                 +8.9 ps    0
repaired and rerouted   2,257 s   +12.6 ps   0             +5.2 ps    535          57 cells added, 111 nets routed again
======================  ========  =========  ============  =========  ===========  ==========================================

Timing is the flow's own. The placement figure, left untraced in release 1.3 (-183.0 ps
there), is a scan path: before the tree stage restitches the chains by leaf, a chain runs
from ``u_apb.channel_5[26]`` on ``clk`` into ``spare_g001_sdfh_1``, which took the clock of
its nearest register, on ``apb_pclk``, and the two clocks share no period
(``build/flow/reports/3_place.rpt``). It is gone once the chains are stitched by leaf.

The port leaf stage (``build/flow/reports/5_port_clock.rpt``):

::

    before: 294 port registers, worst at SS +78.9 ps (u_ramp.m_axis_tdata[25]$_DFFE_PP_/CLK)
    after: 294 port registers, worst at SS -51.5 ps (u_ramp.m_axis_tuser[2]$_DFFE_PP_/CLK)
    after: 294 port registers, worst at FF +28.3 ps (u_ramp.m_axis_tdata[22]$_DFFE_PP_/CLK)

It moved ``clkbuf_leaf_23_u_ramp.ramp_clk`` from ``clknet_2_3_0_u_ramp.ramp_clk`` to the
branch's root net on an estimate of -5.1 ps, and the leaf's 17 output stream registers
ended 55.9 ps early at SS at sign-off.

``signoff run signoff/rxfft.toml --record`` inside ``make signoff``: **SIGNOFF OPEN**, 26
passed, clocks open with the pending rows of release 1.3; not applicable lock, frozen,
antenna, rebuilt, levels, faults, record.

::

    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.055923 ns (at most 0.04444), u_ramp.m_axis_tuser[2]$_DFFE_PP_/CLK at 0.2725, mean 0.3284; 17 of 294 port registers over
            fail slew/func/TT: 60.445 ps (at most 60), u_buffer.gen_bank[6].request_write$_SDFF_PN0_/CLK; 2 of 8420 pins over
            fail slew/shift/TT: 60.445 ps (at most 60), u_buffer.gen_bank[6].request_write$_SDFF_PN0_/CLK; 2 of 8420 pins over

Port skew at TT and FF passed. Setup +12.6 ps at SS, hold +5.2 ps at FF, power 71.32 mW,
cell area 9,354.9 um2, wire length 470,250 um.

First build, revision B
-----------------------

The ECO (839 s) used 24 spares, in groups g038 and g039 beside the ramp, with no cell
added, moved or removed; 43 nets were routed again on M2 to M4 and 7 trimmed, with no held
net released (``build/eco/reports/7_continue.rpt``, ``build/eco/logs/7_route.log``):

::

    revision B: 24 spares used, 86 pins moved, no cell added, moved or removed
    load_phi is spare_g039_sdfh_1, on a leaf of u_ramp.u_clock_gate.u_icg and in its chain as before
    7_patch: 43 nets to route again, 7 trimmed
    metal_route: 43 nets routed on M2 to M4, 0 violations (172 s)
    metal_route: DRC check 2, 0 markers on changed nets, 0 same-net markers inside the net's own metal, 62 markers on held nets alone (234 s)

Eleven nets that only lose pins were routed again instead of trimmed, because a kept part
of their wire stood within 72 nm of a lost pin. Four of them lost a VIA45 that way.

``signoff run signoff/rxfft_eco.toml --record``: **SIGNOFF OPEN**, 26 passed, frozen and
clocks open with the pending rows; not applicable lock, antenna, rebuilt, levels, faults,
record. The goals passed (8 of 8: no cell added, removed, resized or moved,
``eco_nets_rerouted`` 50), and so did drc, routing, equiv, gatesim, bench and mutants.
Setup +12.1 ps at SS, hold +5.2 ps at FF, power 71.32 mW. Clocks fail as in revision A,
since the tree is the same.

::

    OPEN  frozen       10 of 13 items passed
            fail layer/M1: 48 changes: _40603_ (VIA12 gone from 66.285 91.107), _40612_ (VIA12 new at 64.719 101.439), ... and 43 more
            fail layer/V4: 4 changes: _42140_ (VIA45 gone from 67.596 101.196), net1392 (VIA45 gone from 80.94 106.764), net1594 (VIA45 gone from 83.1 102.732), net2351 (VIA45 gone from 112.86 86.748)
            fail layer/M5: 4 changes: (the same four vias)

Port leaf trials
----------------

Three versions of the port leaf stage ran on a copy of the first build's reset bypass
database, each measured afterwards by a full global route of its result in a session of
its own, as the global route stage routes (the trial scripts were not kept):

==============================================  =================  =====================
stage version                                   stage's own worst  full global route
==============================================  =================  =====================
committed (late leaves, Elmore at 51.4 ohm/um)  -51.5 / +28.3 ps   -56.4 / +52.0 ps
early and late leaves, M5 rc, three taps, 28    +28.9 / +35.2 ps   +46.6 / +43.6 ps
the same with a 20 ps bound                     -18.8 / +21.3 ps   +45.6 / +48.8 ps
==============================================  =================  =====================

(worst port register at SS / FF). Each move is judged on incremental global routes, and a
full route of the same database moves the ramp's leaves by up to 25 ps, so a tighter
bound in the stage bought nothing. A full global route after each move in the same
session left pins without routes (EST-0026) and did not finish. The stage was left as it
was, and the port registers are set on the extracted wires by the clock flavour stage
instead (``doc/floorplan.rst``, section Branch and leaf balance).

Second build
------------

The post-route repair gave the same result as in the first build (2,684 s: 57 cells added,
2 resized, 111 nets routed again, setup +12.6 ps, hold +5.2 ps). The clock flavour stage
then took 234 s (``build/flow/reports/6_clock_vt.rpt``):

::

    before: 294 port registers, worst at SS -55.9 ps (u_ramp.m_axis_tuser[2]$_DFFE_PP_/CLK)
    before: 294 port registers, worst at FF +39.9 ps (u_ramp.m_axis_tuser[9]$_DFFE_PP_/CLK)
      clkbuf_leaf_23_u_ramp.ramp_clk: -55.9 ps, BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R; worst 41.9 ps, was 55.9, kept
      clkbuf_leaf_52_u_ramp.ramp_clk: +42.2 ps, BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL; worst 39.8 ps, was 41.9, kept
    round 1: worst clock pin slew at TT 60.4 ps
      clkbuf_leaf_15_u_buffer.buffer_clk\[1\]: BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL
    round 2: worst clock pin slew at TT 59.0 ps
    after: 294 port registers, worst at SS -38.9 ps (u_ramp.m_axis_tuser[2]$_DFFE_PP_/CLK)
    after: 294 port registers, worst at FF +39.8 ps (u_ramp.m_axis_tuser[9]$_DFFE_PP_/CLK)

Setup stayed at +12.6 ps and hold at +5.2 ps. The stage's figures before the swaps equal
the first build's sign-off run (55.9 ps, 60.4 ps), which is why it reads them itself.

``signoff run signoff/rxfft.toml --record`` inside ``make signoff``: **SIGNOFF FAIL**, 26
passed. Every clocks item passed, port skew and clock-pin slew included; the check failed
only because the pending list it read still held the two clock rows of release 1.3:

::

    FAIL  clocks       16 of 18 items passed
            fail pending/port_skew/*: nothing fails under the pending row rxfft*:clocks:port_skew/*: remove the row
            fail pending/slew/*: nothing fails under the pending row rxfft*:clocks:slew/*: remove the row

The rows were removed (commit 941ea09) and pulled into the clone while the ECO ran, before
revision B's run started. ``signoff run signoff/rxfft.toml --release --out
build/signoff/rxfft-release -j 4`` then ran in the clone beside the ECO and the checks:

::

    SIGNOFF PASS rxfft: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock is not applicable because the clone has no lock folder beside it. Setup +12.6 ps at
SS, hold +5.2 ps at FF, power 71.32 mW, IR drop 0.93% on VDD and 0.88% on VSS, cell area
9,354.9 um2, wire length 470,250 um.

Revision B, made by the same ECO on this revision A, is the same as the first build's: 24
spares, 43 nets routed again and 7 trimmed, no held net released.
``signoff run signoff/rxfft_eco.toml --record``: **SIGNOFF OPEN**, 27 passed, frozen open
on the pending rows (layer M1 with 48 changes, V4 and M5 with the four VIA45 of
``_42140_``, ``net1392``, ``net1594`` and ``net2351``); clocks passed. The goals passed (8
of 8, ``eco_nets_rerouted`` 50). Setup +12.1 ps, hold +5.2 ps, power 71.32 mW. Its
``--release`` run was not made, since frozen is open.

Project checks
--------------

From the second build's ``make signoff`` (``build/signoff-logs``), which ended with ``26
passed, 2 failed``: the record run of revision A above and ``clock-targets``.

=======================  ======  ==========================================================
check                    result  figure
=======================  ======  ==========================================================
scan-shift, -eco         pass    16 chains: chain 0 556 flops, 1 to 14 555, 15 86
scan-shift-mutant        pass
fourstate, -mutant       pass
clock-targets            fail    clk skew 106.9 ps at SS and 79.6 ps at FF (80, 60);
                                 insertion 275.7 to 382.6 ps (400); 72 delayed registers;
                                 banks b0 to b3 lead 14.7 to 20.6 ps at FF (45)
clock-targets-mutant     pass
loop-slack-final, -eco   pass    ramp loop +94.4 ps (A) and +109.3 ps (B) at SS, extracted
check-final              pass
macros-frozen, -mutant   pass
views-check-mutant       pass
revb-bench, revb-units   pass    revision B bench 20 passed
unit-mutants             pass
spare-check, -mutant     pass    81 groups, 1,701 cells, 201.9 um2 (2.16%), farthest
                                 register 18.79 um against 21 um
spare-list-eco           pass    24 spares used (``doc/spare_cells.csv``)
=======================  ======  ==========================================================

The first build gave the same results, except clock skew 110.1 ps at SS before the swaps
and the record run's clocks items above. The 72 delayed registers are the sinks of three
ramp leaves (``clkbuf_leaf_14``, ``clkbuf_leaf_28`` and ``clkbuf_leaf_29``) that the port leaf
stage fed from ``clknet_leaf_23_u_ramp.ramp_clk``, a leaf net, since its tap search takes
any tree net of the branch. Banks b0 to b3 reached only 29.1 to 29.9 ps of lead on the tree
stage's placement estimates at the highest tap that stage allows (eight levels), against
the 55 ps it aims at; their hold at the macro inputs is +11.2 ps or more at FF, and
sign-off's hold passed. These three are project targets and have rows in
``signoff/pending``. None of them was attempted in this release.

Not done: a ``--release`` run of revision B, since its frozen items are open, and one
uninterrupted ``make signoff`` from an empty build folder at the final flow, since the
second build took its stages up to detailed routing from the first.
