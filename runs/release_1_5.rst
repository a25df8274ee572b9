Release 1.5 run
===============

The release 1.4 layout met sign-off for revision A, but its clock tree missed two project
targets that release 1.3 had met (every SRAM lead at least 45 ps at FF, no register below
another leaf), its clock skew grew from 87.7 to 106.9 ps at SS and from 70.5 to 79.6 ps at
FF, and revision B lost four VIA45 against three. The RTL is that of release 1.4. This
record traces the causes, gives the trials of the fixes, and holds the build that made
both revisions again.

Causes
------

We rebuilt release 1.3's flow (commit ab14367) from synthesis to the tree stage in a scratch
clone, and compared its tree with release 1.4's on the placement estimates after the tree
stage's repair. Routed figures of release 1.4 come from its views' SPEF.

Registers below another leaf. The port leaf stage took any tree net of the branch as a tap,
leaf nets included, and hung ``clkbuf_leaf_14``, ``clkbuf_leaf_28`` and ``clkbuf_leaf_29``
of the ramp on ``clknet_leaf_23_u_ramp.ramp_clk``. The late leaf step of the tree stage
could do the same through ``net_above``.

Bank B's lead. The macro side is the same on both placements: the twin of buffer B's gate
stands at (226.9, 79.7) um in the channel between b2 and b3, 136 um from its tap at the
root buffer, and b0's clock pin sees the clock at 157.9 and 159.7 ps at FF. The launch side
is not. On release 1.4's placement the write-data registers of bank b0 sit at x 134 to
138 um, y 96 to 100 um, beside the buffer branch's level-1 buffer
(``clkbuf_1_0__f_u_buffer.buffer_clk[1]`` at 137.5, 96.1 um), so their leaves take almost no
wire and clock them 18 ps earlier than the earliest launch register of release 1.3:

===========  =====================================  ===========  ==============  ========
placement    earliest launch register of b0         at FF        b0 clock pin    lead
===========  =====================================  ===========  ==============  ========
release 1.3  ``gen_bank[4].request_address[1]``     196.1 ps     157.9 ps        38.2 ps
release 1.4  ``gen_bank[4].request_wdata[46]``      178.5 ps     159.7 ps        18.8 ps
===========  =====================================  ===========  ==============  ========

The tap cannot climb further, since a twin on the clock port's own net loses its
reconvergence credit and its enable slack (review C2). The area above bank B is the notch,
so the twin cannot stand over its banks either.

Clock skew. On the placement estimates the two trees spread over 62.4 ps (release 1.3) and
89.8 ps (release 1.4) at SS. Both have the ramp's east leaves at about 412 ps, the latest
of all. The difference is at the early end. The late leaf step raised
``clkbuf_leaf_6_clk_regs`` of the ungated branch, which stood 27 ps over the mean, onto
``clknet_0_clk_regs``, 67 um away, and it landed 46 ps under the mean. Routed, that leaf was
the earliest of all registers (late arrival 294.7 ps at SS against a mean of 355.3 ps), and
the ramp's east leaves the latest (up to 412.0 ps). The ramp's own spread of 93.0 ps came from those
east leaves and from ``clkbuf_leaf_23`` at 312.8 ps, which the port leaf stage had moved to
the branch's root net. The late leaf step also raised twelve to fourteen ramp leaves onto
``clknet_2_3_0_u_ramp.ramp_clk`` at once on both placements, and loaded that net so much
that they stayed at 405 to 412 ps.

Revision B's VIA45. Of the four lost, ``net1392`` and ``net1594`` were refused a trim by the
72 nm rule, ``_42140_`` lost a VIA45 jumper that lay on the branch to its lost loads, and
``net2351`` gained a spare's input and was routed again whole (``runs/eco_metal.rst``,
section Gap routing).

Fixes and trials
----------------

- No stage takes a leaf net as a tap. A leaf net is one that clocks at least as many
  registers and macros as it feeds buffers, as ``make clock-targets`` counts it. The tree
  stage and the port leaf stage stop if any leaf buffer is fed from a leaf net; the check
  fails on release 1.4's ``5_port.odb`` with the three ramp leaves above and passes on its
  ``4_cts.odb``.
- The late leaf step raises one leaf at a time, latest first, and keeps a raise only if
  the leaf lands nearer the mean. On release 1.4's placement it kept nine raises and undid
  the one of ``clkbuf_leaf_6_clk_regs`` (397.0 to 324.2 ps against a mean of 370.0 ps).
- The macro clock path is faster: SLVT tap buffer, an ICGx8DC SLVT twin and BUFx6f SLVT
  lead buffers. Where the clock pins of a group lie on one edge and a row stands beyond
  the halo, the twin goes there (engine and sine twins).
- The clock flavour stage trims skew on the routed database (``doc/floorplan.rst``, section
  Branch and leaf balance).
- The ECO keeps wire above M4 on nets that only lose pins or gain pins, and routes only the
  gap (``runs/eco_metal.rst``, section Gap routing).

Lead of b0 to b3 at FF on release 1.4's placement:

=====================================================  ====================  =====================
macro clock path                                       tree stage            after its repair
=====================================================  ====================  =====================
release 1.4 (ICGx3, BUFx4, LVT)                        29.1 to 29.9 ps       18.8 to 24.7 ps
ICGx5 and BUFx6f, LVT                                  39.2 to 40.1 ps       n/a
ICGx8DC, BUFx6f and tap buffer, SLVT                   51.9 to 52.9 ps       39.9 to 46.5 ps
=====================================================  ====================  =====================

Other changes were tried on release 1.4's tree and left out:

- The tap buffer midway along the wire to the twin gave 15 ps more lead, but it hung half
  of that wire on the root net: every register came 16.5 ps later and the latest at 434.3
  ps at SS, over the 400 ps insertion target.
- A second BUFx12f midway along the tap wire gave 2 ps.
- BUFx16f or BUFx24 as the tap buffer gave 1 to 4 ps less, from their input load on the
  root net.
- The lead buffers of b0 to b3 beside the twin, each driving its own wire to its pin, cut
  b0's lead to 17.5 ps.

The skew trim on release 1.4's routed database (``6_repair.odb`` and its SPEF, a scratch run
of the clock flavour stage):

::

    skew before: SS 106.9 ps, u_buffer.state_a[1]$_SDFFE_PP0P_/CLK to u_ramp.u_rotator.re_cos_low[22]$_DFFE_PP_/CLK
    skew before: FF 79.6 ps, u_buffer.state_a[1]$_SDFFE_PP0P_/CLK to u_ramp.u_rotator.re_cos_low[22]$_DFFE_PP_/CLK
    clkbuf_1_1_0_u_ramp.ramp_clk: BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL; skew SS 95.5, FF 71.5 ps; port 38.2 ps; setup 18.4, hold 5.2 ps, kept
    clkbuf_leaf_6_clk_regs: BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R; skew SS 81.1, FF 66.8 ps; port 38.3 ps; setup 18.4, hold 5.3 ps, kept
    skew after: SS 81.1 ps, u_buffer.state_a[1]$_SDFFE_PP0P_/CLK to u_ramp.u_rotator.re_sin_high[42]$_DFFE_PP_/CLK

It stopped at its limit of 16 rounds, since raised to 24. Setup went from +12.6 to +18.4 ps
and hold stayed at +5.2 ps.

A trial of the new tree stage through global route, on release 1.4's placement: no
overflow, setup +10.9 ps, every gate enable +10.9 ps or more at SS, and the port leaf stage
moved two leaves (worst port register +41.6 to +25.6 ps at SS).

How the builds ran
------------------

First build: ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` at commit 873c5f6 in a
fresh clone with an empty build folder. Its flavour stage judged each port register leaf's
swap by the worst port register alone. Eight ramp leaves on ``clknet_2_3_0_u_ramp.ramp_clk``
held port registers at +49.6 to +51.0 ps at FF, so a swap of any one of them left another
at the worst and was undone, and the stage ended at +47.1 ps at FF, over sign-off's
44.4 ps. We stopped the build in its ECO and sign-off runs, and fixed the stage (commit
7bd11e2): a swap is now judged by the port registers' total excess over the bound, and a
buffer above a late leaf may take the faster flavour too. A scratch run of the fixed stage
on the first build's ``6_repair.odb`` gave +28.2 and +41.6 ps at SS and FF.

Second build: ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` at commit 7bd11e2 in a
fresh clone. Its build folder started as a copy of the first build's stages from synthesis
to the post-route repair, whose inputs are the same files at both commits (the stamps
compare their content), so ``make`` ran the clock flavour stage and everything after it,
uninterrupted. Nothing else heavy ran beside it, apart from ``.ci/run`` at low priority
and a ``make clock-targets`` on its database in a scratch folder.

Revision A
----------

======================  ========  =========  ============  =========  ===========  ==========================================
stage                   time      setup WNS  setup TNS     hold       hold cells   note
======================  ========  =========  ============  =========  ===========  ==========================================
synthesis               76 s      n/a        n/a           n/a        n/a          66,062 cells
global placement        455 s     n/a        n/a           n/a        n/a
placement               50 s      -125.6 ps  -125.6 ps     n/a        n/a          ideal clocks; scan path into a spare flop
tree, repaired          452 s     +2.9 ps    0             n/a        391          nine late leaves raised, one undone
reset bypass            137 s                              +30.6 ps   9 more       shift mode, both corners
port leaves             163 s     -61.5 ps   -751.0 ps                             two leaf moves kept
global route, repaired  263 s     +10.9 ps   0             n/a        554          no overflow
detailed route          2,150 s                                                    0 violations
routed, extracted                 -21.2 ps   -21.2 ps
repaired and rerouted   3,783 s                                       568          46 cells added, 114 nets routed again
clock flavours          204 s     +20.1 ps   0             +3.9 ps    568          13 swaps, no wire changed
======================  ========  =========  ============  =========  ===========  ==========================================

Timing is the flow's own, from the first build's stages and the second build's clock
flavour stage. The stages up to the post-route repair ran once, in the first build.

The clock flavour stage (``build/flow/reports/6_clock_vt.rpt``):

::

    before: 294 port registers, worst at FF +51.0 ps (u_ramp.m_axis_tdata[25]$_DFFE_PP_/CLK)
      clkbuf_0_u_ramp.ramp_clk: +42.8 ps, BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL; worst 41.7 ps, was 42.8; excess 38.0 ps, was 100.3; setup 20.1, hold 4.7 ps, kept
    skew before: SS 81.7 ps, u_window.load_write$_SDFF_PN0_/CLK to u_ramp.u_rotator.im_sin_high[7]$_DFFE_PP_/CLK
    skew after: SS 74.1 ps, u_window.load_write$_SDFF_PN0_/CLK to u_ramp.u_rotator.im_sin_high[7]$_DFFE_PP_/CLK
    skew after: FF 65.1 ps, u_window.load_write$_SDFF_PN0_/CLK to u_ramp.u_rotator.re_sum_pair[19]$_DFFE_PP_/CLK
    round 1: worst clock pin slew at TT 58.2 ps
    after: 294 port registers, worst at FF +41.6 ps (u_ramp.m_axis_tdata[25]$_DFFE_PP_/CLK)

``signoff run signoff/rxfft.toml --record`` inside ``make signoff``: **SIGNOFF PASS**, 27
passed; not applicable lock, frozen, antenna, rebuilt, levels, faults, record.
Afterwards, ``signoff run signoff/rxfft.toml --release`` in a clone of commit bb27b79 on the
same build folder gave **SIGNOFF PASS**, 28 passed, with the record check comparing the
figures that the record run had written.

==============================  ==============================  ==============================
figure                          release 1.4 build               release 1.5 build
==============================  ==============================  ==============================
setup at SS                     +12.6 ps                        +22.2 ps
hold at FF                      +5.2 ps                         +3.9 ps
port skew, SS / TT / FF         38.9 / n/a / 39.8 ps            28.2 / 33.2 / 41.6 ps
clock pin slew at TT            59.0 ps                         58.2 ps
power, clock power              71.32 mW                        71.41 mW, 3.70 mW
IR drop VDD / VSS               0.93 / 0.88%                    0.93 / 0.88%
cell area, wire length          9,354.9 um2                     9,359.1 um2, 469,877 um
hold cells                      535                             568
==============================  ==============================  ==============================

``make clock-targets`` in the build (extracted wires, views' SPEF):

::

    PASS clk skew at SS: 74.1 ps over 8330 registers, limit 80.0 ps
    FAIL clk skew at FF: 65.1 ps over 8330 registers, limit 60.0 ps
    PASS clk insertion at SS: 369.8 ps at u_ramp.u_rotator.im_sin_high[7]$_DFFE_PP_/CLK, limit 400.0 ps
    PASS delayed registers: 0, limit 0
    PASS SRAM u_buffer.u_bank_b1.u_macro: clock at FF 132.4 ps, SS 198.6 ps, lead at FF 48.4 ps, SS 119.7 ps over 75 launch registers (1 port registers besides), worst hold at FF 39.5 ps, worst setup at SS 121.9 ps

Revision B
----------

The ECO (793 s, one routing run) used 24 spares in groups g039, g009, g038, g051 and g011 with no cell added, moved, resized or
removed. The patch trimmed 8 nets, gave 2 nets a gap to route (``net3094``, which gained five
spare inputs, and ``net4011``, which gained one) and routed 40 nets again whole; the routing
step routed 42 nets on M2 to M4 with no router violation, its DRC check repaired 31 markers
on changed nets and found none in its second pass, and the 66,926 held nets compared equal.
Eight nets were still refused a trim for the 72 nm margin, all without wire above M4.

``signoff run signoff/rxfft_eco.toml --record`` inside ``make signoff``: **SIGNOFF FAIL**, 27
passed, failed frozen. V4 and M5 held every shape, so the only failures were the two pending
rows that no longer had anything under them, and M1, which is open:

::

    FAIL  frozen       12 of 15 items passed, 146 s
            fail pending/layer/V4: nothing fails under the pending row rxfft_eco:frozen:layer/V4: remove the row
            fail pending/layer/M5: nothing fails under the pending row rxfft_eco:frozen:layer/M5: remove the row
            fail layer/M1: 43 changes: _40612_ (VIA12 new at 64.719 101.295), ...

With the two rows removed (commit cd813a9), ``signoff run signoff/rxfft_eco.toml`` in a clone
of that commit on the same build folder gave **SIGNOFF OPEN**, 28 passed, open frozen (M1 alone, 43 changes), not applicable lock, antenna, rebuilt, levels, faults; its record check compared 19 figures, all within 2%. Goals 8 of 8: cells added, removed,
resized and moved 0, ``eco_nets_rerouted`` 50. Setup +6.9 ps at SS, at the continue flop
``spare_g039_sdfh_1`` from ``u_ramp.stall``, hold +3.9 ps at FF, power 71.41 mW.

Project checks
--------------

The second build's ``make signoff`` ended with 26 steps passed and 2 failed, in 4,444 s:

=======================  ======  ==========================================================
step                     result  figure
=======================  ======  ==========================================================
route, gds, views A, B   pass
eco, revb-design         pass    24 spares, 0 cells added, moved or removed
signoff run rxfft        pass    SIGNOFF PASS, 27 passed
signoff run rxfft_eco    fail    SIGNOFF FAIL on the two stale V4 and M5 rows (above)
scan-shift, -mutant      pass    16 chains of revision A; four broken netlists fail
scan-shift-eco           pass    revision B's netlist and chain list
fourstate, -mutant       pass
clock-targets            fail    19 passed; skew at FF 65.1 ps against 60 ps
clock-targets-mutant     pass
loop-slack-final         pass    ramp loop +86.9 ps at SS, extracted
loop-slack-eco           pass    ramp loop +97.3 ps at SS, extracted
check-final              pass
macros-frozen, -mutant   pass
views-check-mutant       pass
revb-bench, revb-units   pass
unit-mutants             pass
report-paths             pass    ``u_ramp.stall`` into bank A0 +81.6 ps at SS
spare-check, -mutant     pass    81 groups, 1,701 cells, 201.9 um2 (2.16%), farthest
                                 register 18.79 um against 21 um
spare-list-eco           pass    24 spares used (``doc/spare_cells.csv``)
=======================  ======  ==========================================================

Not done or not met:

- The build was not one uninterrupted ``make signoff`` from an empty folder, since its
  stages up to the post-route repair came from the first build.
- Skew at FF misses the project's 60 ps target, and setup at SS (+22.2 ps in revision A,
  +6.9 ps in revision B) misses the +25 ps release target.
- Revision B's ``--release`` run was not made, since M1 is open.
- The port leaf stage's moves on the global routes again differed from the routed result:
  +25.6 ps there, +51.0 ps at FF routed, before the flavour stage.
- The ECO's summary report lists a gap net as trimmed with its gap even when a later
  routing run gives the gap up and routes the net whole. That did not happen in this build.

=================================  ========================  ========================  ========================
project target                     release 1.3 layout        release 1.4 layout        release 1.5 layout
=================================  ========================  ========================  ========================
SRAM lead at FF, every macro       52.2 to 71.5 ps           b0 to b3 14.7 to 20.6 ps  48.4 to 81.2 ps
registers below another leaf       0                         72                        0
clock skew, SS and FF              87.7 and 70.5 ps          106.9 and 79.6 ps         74.1 and 65.1 ps
revision B, VIA45 lost             3                         4                         0
=================================  ========================  ========================  ========================
