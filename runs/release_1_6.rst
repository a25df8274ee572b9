Release 1.6 run
===============

On the release 1.5 layout revision B's setup at SS fell to +6.9 ps, at the spare flop that
the continue change makes ``u_ramp.load_phi``, below the +10.9 and +12.1 ps listed for it
on the two layouts before and 18 ps below the release floor of +25 ps. That build was also
not one uninterrupted ``make signoff`` from an empty build folder. The RTL is that of
release 1.4. This record traces the cause, gives the mend and its trial, and holds the
build that made both revisions again from an empty folder.

Cause
-----

The path runs from ``u_ramp.stall`` (its QN is the ``run`` net) through the stall net's
buffers, ``u_ramp.g916_`` and ``u_ramp.g2406_``, whose output is the next state of
``u_ramp.next_reserved``, into three spare levels of group g039 (``continued``, ``loaded``
and the OAI22 of the next state) and the spare flop ``spare_g039_sdfh_1``. We timed it on
the release 1.4 and 1.5 databases of revision B with sign-off's SS parasitics, the
libraries of sign-off's run and the SDC, with propagated clocks (OpenROAD in a scratch
session):

=================================================  ================  ================
part of the path, SS                               release 1.4       release 1.5
=================================================  ================  ================
launch clock at ``u_ramp.stall``                   372.2 ps          379.4 ps
data, clock pin of ``stall`` to D of the spare     779.2 ps          766.0 ps
capture clock at ``spare_g039_sdfh_1``             303.3 ps          290.0 ps
reconvergence credit                               32.3 ps           29.6 ps
library setup                                      27.4 ps           29.0 ps
slack                                              +18.6 ps          +6.9 ps
=================================================  ================  ================

The data path got 13.2 ps faster, and the clock took 23 ps. Below
``clkbuf_0_u_ramp.ramp_clk``, where the two clock paths part, the launch side took 159.4 ps
on release 1.4 and 179.6 ps on release 1.5, and the capture side 122.9 and 119.9 ps.
``stall`` sits at (204.0, 34.0) um among the ramp's output registers, on their leaf
``clkbuf_leaf_15_u_ramp.ramp_clk``; the spare flop sits at (63.9, 101.0) um beside the
ramp's loop, on ``clkbuf_leaf_4``. Release 1.4's port leaf stage had raised
``clkbuf_leaf_15`` onto ``clknet_2_2_0_u_ramp.ramp_clk``. Release 1.5's port leaf stage met
its bound with ``clkbuf_leaf_14`` and ``clkbuf_leaf_52`` and left ``clkbuf_leaf_15`` below
``clkbuf_3_4__f``, on a stem that took 70.9 ps at SS routed; the clock flavour stage then
made that leaf SLVT, which gained back a part. Nothing in the flow weighed this against the
continue path, because no stage of revision A times it: its spares are tied off there.

In revision A the same data ends at ``next_reserved``'s D, with +98.8 ps at SS on the
release 1.5 database. The continue change cost 91.9 ps on top:

=====================================================================  ==========
cost of the continue change on the release 1.5 layout, SS                   ps
=====================================================================  ==========
three spare levels with their wire                                     61.0
five more loads on the stall net's last buffer                         1.4
``u_ramp.g916_``, on that net's slower slew                            15.5
the buffer after ``u_ramp.g916_``                                      0.5
load of the spare's input on ``u_ramp.g2406_``                         14.7
spare flop's setup (60 ps input slew) less ``next_reserved``'s         11.3
spare flop's clock later than ``next_reserved``'s                      -12.5
=====================================================================  ==========

Mend
----

Every timing stage of revision A's flow (global placement, placement, the tree stage, the
port leaf stage, global route, the post-route repair and the clock flavour stage) now reads
the SDC through ``read_stage_constraints`` (``flow/common.tcl``), which sets the setup
uncertainty at the clock pins of ``reload``, ``next_reserved`` and ``walking``, the
registers whose next-state nets the continue change reads, to the clock's 27 ps plus 130 ps:
the release floor of 25 ps and three spare levels at the plan's 35 ps (*rxfft floorplan*,
Spare cells, Distance). The repair stages then keep that room on those paths, and the clock
flavour stage's setup floor holds it too. Sign-off, the views and the project's checks read
the SDC alone. The 130 ps cover the 91.9 ps above with 38 ps to spare.

Trial, from release 1.5's global placement to global route, with the stage scripts of commit
2fa2f23 less one comment (``make`` in a scratch clone with release 1.5's ``3_gpl.odb``, 8
threads): the tree stage's repair found ``next_reserved`` 37 ps short of the room and
resized 17 cells where release 1.5's resized 13; by global route ``u_ramp.g916_`` was a
NAND2x2 and the stall net's last buffer SLVT. The port leaf stage raised ``clkbuf_leaf_15``
onto ``clknet_1_0_0_u_ramp.ramp_clk``. On a fresh global route of the repaired database,
with the SDC alone:

===========================================  ====================  ====================
global route, SS                             release 1.5           trial
===========================================  ====================  ====================
``next_reserved`` D slack                    +68.4 ps              +172.3 ps
launch clock at ``u_ramp.stall``             442.9 ps              372.7 ps
worst setup, all endpoints                   -9.6 ps               -16.9 ps
port registers' worst deviation, SS / FF     71.0 / 71.4 ps        29.4 / 34.3 ps
===========================================  ====================  ====================

The worst endpoint at global route is ``u_ramp.sample[18]`` in the trial and
``u_ramp.sample[20]`` on release 1.5; the post-route repair closed the latter on release
1.5.

How the build ran
-----------------

``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` at commit 2fa2f23 in a fresh clone,
with ``build`` a link to an empty folder, from synthesis to the project's checks, without a
stop. Beside it ran ``.ci/run`` on a clean clone at low priority.

Revision A
----------

======================  ========  =========  ============  =========  ===========  ==========================================
stage                   time      setup WNS  setup TNS     hold       hold cells   note
======================  ========  =========  ============  =========  ===========  ==========================================
synthesis               58 s      n/a        n/a           n/a        n/a          66,062 cells
global placement        333 s     -18.3 ps   -241.2 ps     n/a        n/a          ideal clocks, with the continue room
placement               46 s      -116.0 ps  -116.0 ps     n/a        n/a          ideal clocks; scan path into a spare flop
tree, repaired          366 s     +1.2 ps    0             n/a        344          eight late leaves raised
reset bypass            122 s                              +23.1 ps   9 more       shift mode, both corners
port leaves             251 s     -33.8 ps   -285.1 ps                             four leaf moves kept
global route, repaired  221 s     +10.1 ps   0             n/a        408          no overflow
detailed route          1,865 s                                                    0 violations
routed, extracted                 -12.2 ps   -98.5 ps
repaired and rerouted   1,302 s                                       461          84 cells added, 178 nets routed again
clock flavours          220 s     +24.7 ps   0             +4.7 ps    461          6 swaps, no wire changed
======================  ========  =========  ============  =========  ===========  ==========================================

Setup in this table is the flow's own and includes the continue room at the three
registers. The port leaf stage ended with the port registers at 42.6 ps from the mean at SS
and 38.6 ps at FF on its incremental global routes. Routed, they stood at 63.0 and 51.7 ps,
and the clock flavour stage (``build/flow/reports/6_clock_vt.rpt``) brought them back:

::

    before: 294 port registers, worst at SS +63.0 ps (u_ramp.m_axis_tdata[0]$_DFFE_PP_/CLK)
    before: 294 port registers, worst at FF +51.7 ps (u_ramp.m_axis_tdata[0]$_DFFE_PP_/CLK)
    skew before: SS 128.7 ps, u_buffer.channel_a[2]$_DFFE_PP_/CLK to u_ramp.u_rotator.im_sin_low[42]$_DFFE_PP_/CLK
    skew after: SS 119.9 ps, u_buffer.channel_a[2]$_DFFE_PP_/CLK to u_ramp.u_rotator.im_sin_low[42]$_DFFE_PP_/CLK
    skew after: FF 91.0 ps, u_buffer.channel_a[2]$_DFFE_PP_/CLK to u_ramp.u_rotator.re_sum_pair[3]$_DFFE_PP_/CLK
    round 3: worst clock pin slew at TT 59.7 ps
    after: 294 port registers, worst at SS +43.0 ps (u_ramp.m_axis_tdata[0]$_DFFE_PP_/CLK)
    after: 294 port registers, worst at FF +44.3 ps (u_ramp.m_axis_tdata[0]$_DFFE_PP_/CLK)

``signoff run signoff/rxfft.toml --record`` inside ``make signoff``: **SIGNOFF PASS**, 27
passed; not applicable lock, frozen, antenna, rebuilt, levels, faults, record. The port skew
and clock-pin slew pass with little room:

::

    port_skew/func/SS/clk  0.042951 ns (at most 0.04444), u_ramp.m_axis_tdata[0]$_DFFE_PP_/CLK at 0.3663, mean 0.3233
    port_skew/func/FF/clk  0.044311 ns (at most 0.04444), u_ramp.m_axis_tdata[0]$_DFFE_PP_/CLK at 0.2379, mean 0.1935
    slew/func/TT           59.65 ps (at most 60), u_buffer.gen_bank[6].request_write$_SDFF_PN0_/CLK

==============================  ==============================  ==============================
figure                          release 1.5 build               release 1.6 build
==============================  ==============================  ==============================
setup at SS                     +22.2 ps                        +24.7 ps
hold at FF                      +3.9 ps                         +4.7 ps
port skew, SS / TT / FF         28.2 / 33.2 / 41.6 ps           43.0 / 43.8 / 44.3 ps
clock pin slew at TT            58.2 ps                         59.65 ps
power, clock power              71.41 mW, 3.70 mW               71.38 mW, 3.68 mW
IR drop VDD                     0.93%                           0.93%
cell area, wire length          9,359.1 um2, 469,877 um         9,345.6 um2, 471,056 um
hold cells                      568                             461
==============================  ==============================  ==============================

The worst setup path at SS runs from ``u_core_reset.second`` into the clock gating check of
``u_buffer.u_clock_gate_a.u_icg_sram``.

Clock skew
----------

The new layout's clock skew is far over release 1.5's. We listed each leaf's earliest and
latest register arrival at SS in a scratch session on ``6_final.odb`` with its SPEF (flow
libraries and SDC, propagated clocks):

===================================================  =========  ====================================
leaf or buffer                                       registers  arrival at SS
===================================================  =========  ====================================
``clkbuf_1_0_0_clk_regs``                            1          276.3 ps (``u_buffer.channel_a[2]``)
``clkbuf_leaf_28_u_ramp.ramp_clk``                   24         303.3 to 310.8 ps
``clkbuf_leaf_5_clk_regs``                           2          305.2 to 305.3 ps
``clkbuf_3_0__f_u_window.gen_part[0].u_weight.clk``  1          307.0 ps (``u_window.load_write``)
``clkbuf_leaf_40_u_ramp.ramp_clk``                   24         404.3 to 408.0 ps
===================================================  =========  ====================================

The early end is a register that the tree stage left on a level-1 net of the ungated
branch, beside eleven buffers (it is there in ``4_cts.odb``). Release 1.5's tree had two such registers, both on
level-3 nets (``u_window.load_write`` and ``u_ramp.table_wdata_q[23]``), and the trial of
release 1.5's placement had the same two. The next is ``clkbuf_leaf_28`` of the ramp, which
the port leaf stage raised onto ``clknet_1_1_0_u_ramp.ramp_clk`` on an estimate of +23.4 ps;
routed, its port registers stood 48.8 ps under the mean, and the clock flavour stage gave it the
slower flavour. The late end is the ramp's east leaves at 402 to 408 ps, as on release 1.5.
The placement that led here came from global placement with the continue room, so the
tree differs from the trial's. No mend has been tried on this build.

Revision B
----------

The ECO used 23 spares with no cell added, moved, resized or removed. It trimmed 11 nets
and routed 41 again (``build/eco/reports/7_eco_summary.rpt``). ``load_phi`` is again
``spare_g039_sdfh_1``.

``signoff run signoff/rxfft_eco.toml --record`` inside ``make signoff``: **SIGNOFF FAIL**,
26 passed, failed frozen and routing:

::

    FAIL  frozen       10 of 13 items passed, 112 s
            fail layer/V4: 2 changes: _42082_ (VIA45 gone from 67.596 100.716), net3101 (VIA45 gone from 71.34 100.476)
            fail layer/M5: 2 changes: _42082_ (VIA45 gone from 67.596 100.716), net3101 (VIA45 gone from 71.34 100.476)
            fail layer/M1: 43 changes: ... [open: ...]
    FAIL  routing      4 of 5 items passed, 970 s
            fail rules/Min_Area/M2: 1 in .../routing/violations.txt: net1443 at 79.389 101.439 um

Goals 8 of 8 (``eco_nets_rerouted`` 48). Setup +24.9 ps at SS, hold +4.7 ps at FF, power
71.38 mW. The V4, M5 and routing failures came from the trim:

- ``net1443`` lost 13 pins and was trimmed. The trim removed the M2 segment that joined a
  VIA12 and VIA23 stack at (79.389, 101.439) um to the branch toward the lost pins, which
  left 504 nm2 of M2 against the layer's 666 nm2. The routing step held the net, and its DRC
  check acts only on markers that name a changed net, so it counted this one among the 72
  markers on held nets and went on.
- ``_42082_`` and ``net3101`` have wire above M4, so a kept path within 72 nm of a lost pin
  was cut and the pins it served were left as a gap. Each cut left a VIA34 whose M3
  enclosure (612 nm2) met no kept M3. The routing step found the Min Area marker on the gap
  net, gave the gap up and routed the net whole, which removed its VIA45 and M5.

Revision B's worst setup at SS and its continue path, from sign-off's reports and from the
scratch session above on sign-off's SS parasitics:

=====================================  ================================================  ================================================
setup at SS, revision B                release 1.5 build                                 release 1.6 build
=====================================  ================================================  ================================================
worst path                             +6.9 ps, ``u_ramp.stall`` into                    +24.9 ps, ``u_core_reset.second`` into the
                                       ``spare_g039_sdfh_1``                             gate check of ``u_buffer.u_clock_gate_a``
worst path into ``spare_g039_sdfh_1``  +6.9 ps                                           +246.0 ps, through ``u_ramp.g2405_`` and
                                                                                         ``u_ramp.g2406_``
=====================================  ================================================  ================================================

On the new layout the stall flop's leaf (``clkbuf_leaf_14``) clocks it at 364.3 ps at SS,
the spare flop's at 283.5 ps, and the data from the stall flop's clock pin to the spare's D
takes 537.8 ps, where release 1.5 took 766.0 ps.

Project checks
--------------

``make signoff`` ended with 26 steps passed and 2 failed, in 9,363 s:

=======================  ======  ==========================================================
step                     result  figure
=======================  ======  ==========================================================
route, gds, views A, B   pass
eco, revb-design         pass    23 spares, 0 cells added, moved or removed
signoff run rxfft        pass    SIGNOFF PASS, 27 passed
signoff run rxfft_eco    fail    SIGNOFF FAIL, frozen (V4, M5, M1) and routing (above)
scan-shift, -mutant      pass    16 chains of revision A, 8,406 flops; four broken
                                 netlists fail
scan-shift-eco           pass    revision B's netlist and chain list
fourstate, -mutant       pass
clock-targets            fail    14 passed, 6 failed: skew 119.9 ps at SS and 91.0 ps at
                                 FF, lead of b0 to b3 17.3 to 21.9 ps at FF
clock-targets-mutant     pass
loop-slack-final         pass    ramp loop +160.3 ps at SS, extracted
loop-slack-eco           pass    ramp loop +169.2 ps at SS, extracted
check-final              pass
macros-frozen, -mutant   pass
views-check-mutant       pass
revb-bench, revb-units   pass
unit-mutants             pass
report-paths             pass    ``u_ramp.stall`` into bank A0 +55.4 ps at SS
spare-check, -mutant     pass    78 groups, 1,638 cells, 194.5 um2 (2.08%), farthest
                                 register 18.85 um against 21 um
spare-list-eco           pass    23 spares used in groups g039, g038, g007 and g009
=======================  ======  ==========================================================

``make clock-targets`` on the build (extracted wires, the views' SPEF):

::

    FAIL clk skew at SS: 119.9 ps over 8324 registers, limit 80.0 ps
    FAIL clk skew at FF: 91.0 ps over 8324 registers, limit 60.0 ps
    PASS clk insertion at SS: 378.6 ps at u_ramp.u_rotator.im_sin_low[42]$_DFFE_PP_/CLK, limit 400.0 ps
    PASS delayed registers: 0, limit 0
    FAIL SRAM u_buffer.u_bank_b0.u_macro: clock at FF 165.2 ps, SS 231.8 ps, lead at FF 17.3 ps, SS 90.4 ps over 75 launch registers (1 port registers besides), worst hold at FF 6.7 ps, worst setup at SS 133.2 ps

Bank B's lead. The tree stage's estimate gave b0 to b3 a lead of 51.1 to 52.1 ps at FF, as
on release 1.5 (51.5 ps), and the launch side is the same as there (``gen_bank[4]``'s
earliest register at 179.4 ps at FF against 177.7 ps). The macro side is not. Twin and tap
buffer stand where they stood on release 1.5, at (226.9, 79.7) um and (105.1, 93.7) um, but
the routed net between them is 194.9 um long against 152.6 um on release 1.5, for 136 um
between its ends. From the tap buffer's output to the twin's gated clock it takes 89.0 ps at
FF against 52.7 ps, so b0's clock pin sees the clock at 178.4 ps against 143.7 ps (paths to
b0's inputs at FF on ``6_final.odb`` with its SPEF, in a scratch session). The detour is already in the
global route: the net's 65 guides reach down to y 49.6 um, where release 1.5's 45 guides
stayed between y 71.3 and 94.1 um, and the detailed route follows them.

=================================  ========================  ========================  ========================
project target                     release 1.4 layout        release 1.5 layout        release 1.6 layout
=================================  ========================  ========================  ========================
SRAM lead at FF, every macro       b0 to b3 14.7 to 20.6 ps  48.4 to 81.2 ps           b0 to b3 17.3 to 21.9 ps
registers below another leaf       72                        0                         0
clock skew, SS and FF              106.9 and 79.6 ps         74.1 and 65.1 ps          119.9 and 91.0 ps
revision B, VIA45 lost             4                         0                         2
revision B, setup at SS            +12.1 ps                  +6.9 ps                   +24.9 ps
=================================  ========================  ========================  ========================

After the build
---------------

Two flow changes were made after the build and tried on scratch runs only. Neither has run in
a full build.

Stray registers (``hang_stray_registers`` in ``flow/port_clock.tcl``, called by the tree
stage before the chains are stitched by leaf). A register that the tree builder leaves on a
branch net moves to the leaf net of its branch whose buffer stands nearest it. A trial from
the build's ``3_place.odb`` to global route (4 threads) moved ``u_buffer.channel_a[2]`` to
``clknet_leaf_8_clk_regs`` and ``u_window.load_write`` to
``clknet_leaf_47_u_window.gen_part[0].u_weight.clk``. On a fresh global route of each
``5_grt.odb``, with the SDC alone, the register arrivals at SS spread over 113.5 ps against
167.4 ps in the build, whose earliest register was ``u_buffer.channel_a[2]`` at 300.8 ps,
42 ps before the next. In the trial the earliest are the ramp's output registers that the port
leaf stage moved (342.9 ps), and the latest are the ramp's east registers (456.4 ps). The
trial's tree stage ended at +2.1 ps with 340 hold cells, and its global route at +10.1 ps.

Release 1.5's placement with the room. The trial of section Mend ran on in its scratch
clone through detailed route, the post-route repair and the clock flavour stage (8 threads),
at commit 2fa2f23's stage scripts without the stray register step. Its flavour stage ended
with the port registers at 26.9 ps at SS and 29.0 ps at FF, clock skew at 79.6 ps at SS and
54.8 ps at FF (within both targets, with ``u_window.load_write`` and
``u_ramp.table_wdata_q[23]``, both strays on level-3 nets, the earliest), clock-pin slew at
55.9 ps at TT and the flow's setup at +34.2 ps. Its twin tap net for bank B was routed
187.9 um long, and on the path into b0's inputs at FF the earliest launch clock arrived at
178.2 ps against 156.6 ps at b0's clock pin (177.7 and 143.7 ps on release 1.5, 179.4 and
178.4 ps on release 1.6). No sign-off or ``make clock-targets`` run was made on it.

ECO trim (``eco/trim.tcl``, commit 284c0c8). A kept via whose M2 or M3 enclosure meets no
kept segment or pin there, and is below the layer's minimum area, gets back the removed
segment that joined it, unless that segment is cut or lies near a lost pin; failing that, a
via that joins no other kept via there is dropped as a dead end. We ran ``make eco`` at that
commit in a fresh clone whose build folder held hard links to the build's revision A stages
(4 threads, 950 s). It trimmed the same 11 nets, kept the gaps of ``_42082_``, ``net3096``,
``net3101`` and ``net4012``, and routed 41 nets in one routing run, with 0 markers on changed
nets in its second DRC check and 0 of 66,822 held nets differing. After ``make revb-design``
and revision B's views check, ``signoff run signoff/rxfft_eco.toml`` in that clone read:

::

    OPEN  frozen       12 of 13 items passed, 198 s
            fail layer/M1: 43 changes: _40612_ (VIA12 new at 64.827 101.439), ... [open: ...]
    PASS  routing      5 of 5 items passed, 756 s
    FAIL  record       17 of 19 items passed, 0 s
            fail eco_nets_rerouted: 48, recorded as 50 (within 1)
            fail setup_slack_ns: 0.024864, recorded as 0.006932 (within 0.0178)

The record check compared against release 1.5's ``runs/signoff.csv``, which that commit
still held. With the build's record committed (commit 85b13ab), ``signoff run
signoff/rxfft_eco.toml`` again in the same clone, with an output folder of its own, gave
**SIGNOFF OPEN**, 28 passed, open frozen (M1 alone, 43 changes), not applicable lock,
antenna, rebuilt, levels, faults. V4 to V7 and M5 to M7 held every shape, routing passed,
the record check compared 19 figures within their bounds, and setup was +24.9 ps at SS.

Not done or not met:

- Revision B fails sign-off on the build. With the trim mended, its ECO and sign-off run
  again on the build's revision A read SIGNOFF OPEN on M1 alone, but those runs are not part
  of the uninterrupted build.
- The tree of this build misses the SRAM lead of b0 to b3 and the clock skew targets at
  both corners, all worse than on release 1.5, so this build closes neither the clock tree
  regressions nor the setup floor.
- Setup at SS is +24.7 ps in revision A and +24.9 ps in revision B, 0.3 and 0.1 ps short of
  the +25 ps release target, both on the gate check of ``u_buffer.u_clock_gate_a.u_icg_sram``.
- Revision A's port skew (44.3 ps at FF against 44.4 ps) and clock-pin slew (59.65 ps
  against 60 ps) pass with almost no room.
- No ``--release`` run was made.
