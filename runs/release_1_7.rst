Release 1.7 run
===============

Release 1.7 has the RTL of release 1.4 and the flow of commit 8593cdb, whose tree stage moves
stray registers to a leaf net of their branch (commit 2b9e129), with the ECO trim of commit
9a0a21b. The first full ``make signoff`` at commit 8593cdb failed revision B's sign-off on two
items that the pending list did not cover. This record gives their cause and mend, and the
build that made both revisions again at commit 9a0a21b from an empty build folder.

Failure at commit 8593cdb
-------------------------

``make signoff THREADS=8`` at commit 8593cdb in a fresh clone with ``build`` a link to an
empty folder, without a stop: revision A **SIGNOFF PASS**, 28 passed; revision B:

::

    FAIL  parasitics   0 of 3 items passed, 418 s
            fail SS: 1 of 66887 loaded nets have no or partial parasitics (unrouted or open?): net1593
            fail TT: 1 of 66887 loaded nets have no or partial parasitics (unrouted or open?): net1593
            fail FF: 1 of 66887 loaded nets have no or partial parasitics (unrouted or open?): net1593
    FAIL  record       18 of 19 items passed, 0 s
            fail eco_nets_rerouted: 49, recorded as 48 (within 0.96)
    SIGNOFF FAIL rxfft_eco (not signed off): 26 passed; failed: parasitics, record; open: frozen

Cause
-----

``net1593`` (the buffer ``place1593`` and 35 loads in the ramp) lost four loads to the
continue change and was trimmed: 241 of its 264 shapes kept (``build/eco/7_trimmed.txt``).
Its network in revision B's SPEF falls into two parts, 27 pins with the driver and the 5
inputs ``u_ramp.g851_/B``, ``g855_/B``, ``g859_/B``, ``g861_/B`` and ``g863_/B`` (a script
over the ``*RES`` lines of ``build/eco/6_final.spef``); in revision A's SPEF all 36 pins
form one. The two parts meet at (87.36, 109.85) um on M2, between two VIA23 whose
enclosures stand 8 nm apart. In revision A the M2 segment from 87.336 to 87.786 um joined
them and ran on to the branch toward the lost pin ``u_ramp.g806_/B``, and a 23 nm patch lay
over the gap. The trim's graph took the patch as a join, so the segment could go with the
branch, and the patch alone was left between the vias. Extraction builds a net's resistor
network from its segments and vias only, so the patch joins nothing there. The routing
step held the trimmed net, and its open-pin check ran on the changed nets only, with
patches counted as joins too.

The record failure is of another kind: ``runs/signoff.csv`` held the figures of release
1.6's layout, and the flow of commit 8593cdb made a new revision A, on which the ECO changed
the wires of 49 nets (41 routed, 8 trimmed) where it had changed 48 on release 1.6's.

Mend
----

Commit 9a0a21b. In ``eco/trim.tcl`` a patch (a path of one point and its rectangles) is a
node that joins nothing: it carries no connectivity in the pass that leaves paths out or
between the parts of the clearance cut, and it goes when no kept segment or via stands
beside it. The trimmed wire is then checked with ``open_pins`` (``eco/wires.tcl``, moved
there from the routing step), which leaves patches out of its joins, against every pin
outside the gap; an open pin puts the old wire back and refuses the trim, so the net is
routed again whole.

The check was seen to fail on the bad input: on revision B's database of the 8593cdb build,
``open_pins`` of commit 9a0a21b reports ``net1593`` open at 27 pins against the first (the
five-pin part), as its SPEF shows, and finds the seven other trimmed nets joined. The same
procedure without the patch rule, as the routing step had it, finds ``net1593`` joined.

With the mend, ``make eco`` at commit 9a0a21b ran in a second clone on a copy of the 8593cdb
build's revision A (8 threads; the ECO stage took 1,398 s). The trim refused ``net1593``, since without the
patch the segment toward ``u_ramp.g806_`` must stay and it lies within 72 nm of that lost
pin, and the net has no wire above M4; it was routed again whole. The other seven trims are
as before. After ``make revb-design`` and revision B's views check,
``signoff run signoff/rxfft_eco.toml`` in that clone passed parasitics at all three corners
and left ``[frozen]`` open on M1 alone; its record check still compared against release
1.6's figures.

How the build ran
-----------------

``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` at commit 9a0a21b in a fresh clone,
with ``build`` a link to an empty folder, from synthesis to the project's checks, without a
stop. Beside it ran the checks of the 8593cdb build, the trial above and ``.ci/run`` on a
clean clone at low priority, which passed (6 of 6). The stage databases of revision A, from
global placement to the final database, are byte for byte those of the 8593cdb build, since
no file that those stages read changed between the two commits, and revision B's final
database is byte for byte that of the trial in section Mend.

Revision A
----------

======================  ========  =========  ============  =========  ===========  ==========================================
stage                   time      setup WNS  setup TNS     hold       hold cells   note
======================  ========  =========  ============  =========  ===========  ==========================================
synthesis               56 s      n/a        n/a           n/a        n/a          66,062 cells
global placement        464 s     -18.3 ps   -241.2 ps     n/a        n/a          ideal clocks, with the continue room
placement               44 s      -116.0 ps  -116.0 ps     n/a        n/a          ideal clocks
tree, repaired          394 s     +2.1 ps    0             n/a        340          eight late leaves raised, two strays moved
reset bypass            106 s                              +44.2 ps   9 more       shift mode, both corners
port leaves             231 s     -34.4 ps   -316.7 ps                             four leaf moves kept
global route, repaired  220 s     +10.1 ps   0             +5.1 ps    473          no overflow
detailed route          1,938 s                                                    0 violations
routed, extracted                 +21.7 ps   0             -2.3 ps
repaired and rerouted   3,181 s                                       515          72 cells added, 159 nets routed again
clock flavours          191 s     +14.5 ps   0             +5.0 ps    515          eight swaps, no wire changed
======================  ========  =========  ============  =========  ===========  ==========================================

Times are those of the build. The port leaf stage ended with the port registers at 42.2 ps
from the mean at SS and 34.9 ps at FF on its incremental global routes; routed, they stood at
59.5 and 49.4 ps before the clock flavour stage.

Setup in this table is the flow's own and includes the continue room at the three ramp
registers. The post-route repair's incremental detailed route ended with 810 markers in
``6_repair_drc.rpt`` (366 Short, 259 end-of-line keep-out, 143 Metal Spacing, 26 end-of-line
spacing, 11 cut spacing, 5 cut short) after iterations that no longer reduced them, and the
stage goes on past them; sign-off's routing check on the final database found 0 router
violations and its DRC check passed. The difference was not traced. The clock flavour stage
(``build/flow/reports/6_clock_vt.rpt``):

::

    before: 294 port registers, worst at SS +59.5 ps (u_ramp.m_axis_tdata[0]$_DFFE_PP_/CLK)
    before: 294 port registers, worst at FF +49.4 ps (u_ramp.m_axis_tdata[0]$_DFFE_PP_/CLK)
    skew before: SS 94.3 ps, u_ramp.m_axis_tdata[8]$_DFFE_PP_/CLK to u_buffer.gen_bank[6].read_register[2]$_DFFE_PP_/CLK
    skew before: FF 74.1 ps, u_ramp.m_axis_tdata[8]$_DFFE_PP_/CLK to u_ramp.u_rotator.re_sum_pair[3]$_DFFE_PP_/CLK
    skew after: SS 87.7 ps, u_ramp.m_axis_tdata[8]$_DFFE_PP_/CLK to u_buffer.gen_bank[6].read_register[2]$_DFFE_PP_/CLK
    skew after: FF 71.0 ps, u_ramp.m_axis_tdata[8]$_DFFE_PP_/CLK to u_ramp.u_rotator.re_sum_pair[3]$_DFFE_PP_/CLK
    round 1: worst clock pin slew at TT 56.6 ps
    after: 294 port registers, worst at SS -42.2 ps (u_ramp.m_axis_tdata[8]$_DFFE_PP_/CLK)
    after: 294 port registers, worst at FF +39.7 ps (u_ramp.m_axis_tdata[0]$_DFFE_PP_/CLK)

The tree stage moved two stray registers (``4_cts_stray_registers.rpt``):
``u_buffer.channel_a[2]`` from ``clknet_1_0_0_clk_regs`` to ``clknet_leaf_8_clk_regs`` and
``u_window.load_write`` from a level-3 net to
``clknet_leaf_47_u_window.gen_part[0].u_weight.clk``.

``signoff run signoff/rxfft.toml --record`` inside ``make signoff``: **SIGNOFF PASS**, 27
passed; not applicable lock, frozen, antenna, rebuilt, levels, faults, record.

==============================  ==============================  ==============================
figure                          release 1.6 build               release 1.7 build
==============================  ==============================  ==============================
setup at SS                     +24.7 ps                        +14.5 ps
hold at FF                      +4.7 ps                         +5.0 ps
port skew, SS / TT / FF         43.0 / 43.8 / 44.3 ps           42.2 / 36.5 / 39.7 ps
clock pin slew at TT            59.65 ps                        56.6 ps
power, clock power              71.38 mW, 3.68 mW               71.36 mW, 3.66 mW
IR drop VDD                     0.93%                           0.93%
cell area, wire length          9,345.6 um2, 471,056 um         9,349.0 um2, 470,401 um
hold cells                      461                             515
==============================  ==============================  ==============================

The worst setup path at SS runs from ``u_ramp.stall`` to
``u_buffer.gen_bank[6].read_register[31]``.

Clock targets
-------------

``make clock-targets`` on the build (extracted wires, the views' SPEF):

::

    NOTE clk insertion at SS: min 278.9, mean 321.1, max 366.6 ps over 8324 registers
    NOTE clk insertion at FF: min 166.2, mean 192.5, max 237.2 ps over 8324 registers
    NOTE clk skew behind u_buffer.u_clock_gate_b.u_icg, 572 registers: SS 72.6 ps, FF 56.6 ps
    NOTE clk skew behind u_ramp.u_clock_gate.u_icg, 1313 registers: SS 85.0 ps, FF 71.0 ps
    FAIL clk skew at SS: 87.7 ps over 8324 registers, limit 80.0 ps
    FAIL clk skew at FF: 71.0 ps over 8324 registers, limit 60.0 ps
    PASS clk insertion at SS: 366.6 ps at u_buffer.gen_bank[6].read_register[2]$_DFFE_PP_/CLK, limit 400.0 ps
    PASS delayed registers: 0, limit 0
    PASS SRAM u_buffer.u_bank_b0.u_macro: clock at FF 135.8 ps, SS 201.3 ps, lead at FF 45.5 ps, SS 119.7 ps over 75 launch registers (1 port registers besides), worst hold at FF 35.6 ps, worst setup at SS 107.3 ps
    18 passed, 2 failed

Every macro with launch registers meets the 45 ps lead at FF: banks a0 to a3 68.6 to
81.7 ps, b0 to b3 45.5 to 50.0 ps, the twiddle tables 70.9 to 71.5 ps, the sine table
62.7 ps and the rc table 62.1 ps, with hold at every macro input +35.6 ps or more at FF.

=================================  ========================  ========================  ========================
project target                     release 1.5 layout        release 1.6 layout        release 1.7 layout
=================================  ========================  ========================  ========================
SRAM lead at FF, every macro       48.4 to 81.2 ps           b0 to b3 17.3 to 21.9 ps  45.5 to 81.7 ps
registers below another leaf       0                         0                         0
clock skew, SS and FF              74.1 and 65.1 ps          119.9 and 91.0 ps         87.7 and 71.0 ps
revision B, VIA45 lost             0                         2                         0
revision B, setup at SS            +6.9 ps                   +24.9 ps                  +14.5 ps
=================================  ========================  ========================  ========================

Revision B
----------

The ECO used 23 spares in groups g039, g038, g007 and g009, with no cell added, moved,
resized or removed. It trimmed 7 nets, none with a gap, and routed 42 again: the 41 that the
patch named, ``net1593`` among them, and ``_22277_``, a held net that the routing step
released when its first run left a corner spacing marker against it that no patch repaired
(``build/eco/reports/7_eco_summary.rpt``). ``load_phi`` is again ``spare_g039_sdfh_1``.

``signoff run signoff/rxfft_eco.toml --record`` inside ``make signoff``: **SIGNOFF OPEN**,
27 passed, open frozen; not applicable lock, antenna, rebuilt, levels, faults, record:

::

    OPEN  frozen       12 of 13 items passed
            fail layer/M1: 47 changes: _22277_ (VIA12 new at 71.955 63.297), _40603_ (VIA12 gone from 68.085 91.449), ... [open: ...]
    PASS  parasitics   3 of 3 items passed
    PASS  routing      5 of 5 items passed

V4 to V7 and M5 to M7 held every shape. Goals 8 of 8 (``eco_nets_rerouted`` 49: the 42
routed nets and the 7 trimmed ones). Setup +14.5 ps at SS, on revision A's own worst path,
hold +5.1 ps at FF, power 71.36 mW. The worst path into ``spare_g039_sdfh_1`` at SS starts at
``u_ramp.current_end[3]`` and has +237.2 ps, on the ECO's own extraction
(``build/eco/6_final.spef``) with the flow's libraries and the SDC, propagated clocks, in a
scratch session.

Project checks
--------------

``make signoff`` ended with 27 steps passed and 1 failed, in 12,010 s:

=======================  ======  ==========================================================
step                     result  figure
=======================  ======  ==========================================================
route, gds, views A, B   pass
eco, revb-design         pass    23 spares, 0 cells added, moved or removed
signoff run rxfft        pass    SIGNOFF PASS, 27 passed
signoff run rxfft_eco    pass    SIGNOFF OPEN, 27 passed, frozen open on M1 alone
scan-shift, -mutant      pass    16 chains of revision A, 8,406 flops; four broken
                                 netlists fail
scan-shift-eco           pass    revision B's netlist and chain list
fourstate, -mutant       pass
clock-targets            fail    18 passed, 2 failed: skew 87.7 ps at SS and 71.0 ps at FF
clock-targets-mutant     pass
loop-slack-final         pass    ramp loop +178.9 ps at SS, extracted
loop-slack-eco           pass    ramp loop +198.1 ps at SS, extracted
check-final              pass
macros-frozen, -mutant   pass
views-check-mutant       pass
revb-bench, revb-units   pass
unit-mutants             pass
report-paths             pass    ``u_ramp.stall`` into bank A0 +59.1 ps at SS
spare-check, -mutant     pass    78 groups, 1,638 cells, 194.5 um2 (2.08%), farthest
                                 register 18.85 um against 21 um
spare-list-eco           pass    23 spares used in groups g039, g038, g007 and g009
=======================  ======  ==========================================================

Not done or not met
-------------------

- Clock skew misses its targets at both corners (87.7 ps at SS, 71.0 ps at FF against 80
  and 60 ps), with a port register of the ramp the earliest and a bank B register the
  latest (``signoff/pending``).
- Setup at SS is +14.5 ps in both revisions, against the release target of +25 ps.
- Revision B cannot hold M1 (``signoff/pending``). No ``--release`` run was made.
- The post-route repair stage goes on past the 810 markers that its router left, as above.
