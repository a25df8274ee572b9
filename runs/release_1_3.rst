Release 1.3 run
===============

Release 1.3 builds revision A with the spare cells in its base (``doc/floorplan.rst``, section
Spare cells) and revision B from it by the metal-only continue change (``runs/eco_metal.rst``).
This record is of one build, and it does not sign off either revision.

How the build ran
-----------------

``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` ran in a fresh clone with an empty build
folder. A first start at commit eae7e06 stopped in the port leaf stage (GRT-0116: the
incremental global route after moving nine leaves at once overflowed 8 edges) and was stopped;
the stage was changed to move one leaf at a time (commit ab14367), and the build started
again from a new clone and an empty build folder at ab14367. The metal-only routing step
changed while the flow ran: commits b85f777, a6e2b32 and then 1d8adc4, which touch only
``eco/``, ``doc/`` and the pending list, were pulled into the clone before the make reached
the ECO and again before the ECO ran a second time. So every stage of revision A ran on
ab14367's flow, and the ECO that made revision B is that of 1d8adc4. ECO and sign-off trials
on the spare trial's database ran beside it at four to six threads.

The ECO inside ``make signoff`` (at b85f777/a6e2b32) stopped: its scratch route ended with 4
violations, a short between ``eco_load_phi_kept_Y`` and the held ``net1809`` on M2 and
end-of-line keep-outs with the held ``_42329_``, so revision B's views and sign-off run
failed for want of a database. Revision A's sign-off run and the project's checks on
revision A were not affected. Commit 1d8adc4 makes the routing step route the held nets that
the router names in its remaining violations with the changed ones, and the ECO was run
again in the clone by ``make`` (``loop-slack-eco`` in the same ``make signoff`` needs it).

Revision A, stage by stage
--------------------------

======================  ========  =========  ============  =========  ===========  ==========================================
stage                   time      setup WNS  setup TNS     hold       hold cells   note
======================  ========  =========  ============  =========  ===========  ==========================================
synthesis               64 s      n/a        n/a           n/a        n/a          66,355 cells
global placement        357 s     n/a        n/a           n/a        n/a          77 spare groups
placement               48 s      -183.0 ps  -183.0 ps     n/a        n/a          ideal clocks (release 1.2: +28.3 ps)
tree, repaired          445 s     +2.8 ps    0             n/a        459
reset bypass            157 s                              +28.4 ps   9 more       shift mode, both corners
port leaves             477 s     -9.8 ps    -19.5 ps                              two leaves retapped, one at a time
global route, first     315 s     -20.9 ps   -44.1 ps      n/a                     no overflow
global route, repaired            +10.8 ps   0             n/a        844          10 ps setup margin
detailed route          2,254 s                                                    0 violations
routed, extracted                 +10.2 ps   0
repaired and rerouted   1,611 s   +10.4 ps   0                        862          94 nets, 0 violations
======================  ========  =========  ============  =========  ===========  ==========================================

Timing is the flow's own, as in release 1.2's record. The placement figure of -183.0 ps
was not traced; the tree stage's repair removed it. The port leaf stage
(``build/flow/reports/5_port_clock.rpt``):

::

    before: 293 port registers, worst at SS +52.6 ps (u_ramp.m_axis_tdata[13]$_DFFE_PP_/CLK)
    before: 293 port registers, worst at FF +54.8 ps (u_ramp.m_axis_tdata[13]$_DFFE_PP_/CLK)
    after: 293 port registers, worst at SS +42.5 ps (u_buffer.gen_bank[6].read_register[3]$_DFFE_PP_/CLK)
    after: 293 port registers, worst at FF +39.2 ps (u_ramp.m_axis_tdata[13]$_DFFE_PP_/CLK)

Of eleven leaves tried, two moves were kept (``clkbuf_leaf_15_u_ramp.ramp_clk`` and
``clkbuf_leaf_23_u_ramp.ramp_clk``); the other nine made the worst port register worse and
were undone. The post-route repair did not raise setup as it did in release 1.2 (+15.2 to
+30.2 ps): the worst path is the input port ``s_axis_tuser[0]`` into
``u_window.u_input.data[12]``, through a BUFx24 and a BUFx16f that drive 65 and 84 loads.

Revision A, sign-off
--------------------

``signoff run signoff/rxfft.toml --record`` inside ``make signoff``: **SIGNOFF FAIL**, 26
passed, failed clocks; not applicable lock, frozen, antenna, rebuilt, levels, faults,
record.

::

    FAIL  clocks       11 of 16 items passed, 889 s
            fail port_skew/func/SS/clk: 0.047264 ns (at most 0.04444), u_ramp.m_axis_tdata[22]$_DFFE_PP_/CLK at 0.3762, mean 0.329; 27 of 293 port registers over
            fail slew/func/TT: 86.151 ps (at most 60), u_engine.u_bfly.g_cmul[1].u_cmul.im_sin_low[23]$_DFFE_PP_/CLK; 7 of 8411 pins over
            fail port_skew/func/TT/clk: 0.048929 ns (at most 0.04444), u_ramp.m_axis_tdata[22]$_DFFE_PP_/CLK at 0.2927, mean 0.2438; 27 of 293 port registers over
            fail port_skew/func/FF/clk: 0.049379 ns (at most 0.04444), u_ramp.m_axis_tdata[22]$_DFFE_PP_/CLK at 0.2466, mean 0.1972; 27 of 293 port registers over
            fail slew/shift/TT: 86.151 ps (at most 60), u_engine.u_bfly.g_cmul[1].u_cmul.im_sin_low[23]$_DFFE_PP_/CLK; 7 of 8411 pins over

==========================  ===============  ==============================================
figure                      release 1.3 A    release 1.2 A
==========================  ===============  ==============================================
setup at SS (func)          +11.2 ps         +31.3 ps
hold at FF (func, shift)    +3.4 ps          +4.6 ps
port skew, worst            49.4 ps (FF)     38.1 ps
clock-pin slew at TT        86.2 ps          within 60 ps
power                       71.34 mW         71.18 mW
clock power                 3.58 mW          3.51 mW
cell area                   9,391.8 um2      9,225 um2
die area                    41,780 um2       41,780 um2
wire length                 467,821 um       464,342 um (flow)
IR drop                     0.93%            0.93%
==========================  ===============  ==============================================

The two failures are in ``signoff/pending`` with their figures and causes. With those rows (commit e8273f3), ``signoff run signoff/rxfft.toml --only clocks --out build/signoff/clocks-pending`` on the same database reads ``OPEN clocks 11 of 16 items passed`` and ``SIGNOFF PARTIAL``, so with every other check passed in the record run, revision A stands at SIGNOFF OPEN. Revision B's failures are all on the list too; its run was not repeated. Seven clock pins
of ``clkbuf_leaf_100_u_engine.g_twiddle[0].u_lookup.clk`` (BUFx8, 24 sinks, two of them
``spare_g016``'s flops) reach 86 ps at TT: seven ``g_cmul[1]`` registers of that leaf stand at
x 139 to 140 um, 15 um west of its driver and its other sinks, and arrive 22 ps after them;
every other clock pin is within 58 ps (a session of the project's own on sign-off's TT
parasitics gave the same figures). The power figures put the spare cells' cost at about
0.16 mW in all and 0.07 mW of clock, against release 1.2's build; the two builds differ in
more than the spares, so this is an estimate.

Revision A, the project's checks
--------------------------------

From the same ``make signoff`` (``build/signoff-logs``):

===========================  ======  =====================================================
check                        result  figure
===========================  ======  =====================================================
scan-shift                   pass    16 chains
scan-shift-mutant            pass
fourstate, fourstate-mutant  pass
clock-targets                fail    clk skew 87.7 ps at SS and 70.5 ps at FF (80, 60);
                                     insertion 385.1 ps (400); no delayed register;
                                     all 14 SRAMs met, leads 52.2 to 71.5 ps at FF
clock-targets-mutant         pass
loop-slack-final             pass    ramp loop +132.4 ps at SS, extracted
===========================  ======  =====================================================

The clock skew target is the project's own and has its row in the pending list.

Revision B
----------

The ECO of commit 7186b63 (``make eco`` in the same clone, 1,778 s) made revision B from
this revision A. Its patch report (``build/eco/reports/7_continue.rpt``):

::

    revision B: 22 spares used, 87 pins moved, no cell added, moved or removed
    phase fan-in: 223 cells, 13 of them copied
    load_phi is spare_g042_sdfh_1, on a leaf of u_ramp.u_clock_gate.u_icg and in its chain as before
    7_patch: 43 nets to route again, 4 trimmed

The spares are those of the trial (``runs/eco_metal.rst``), groups g042 and g043 beside
``u_ramp.reload``, g038, and g055 for the constant of ``RSVD_SEEN`` (``spare_g055_inv_1``,
14.7 um), since revision A's placement of the groups is the trial's. The trimmed nets are
``_42143_``, ``_42159_``, ``net1466`` and ``net1606``. The routing step ran twice:

::

    7_route_1.log
    metal_route: route 1 left violations on held net _42329_, which is routed again
    metal_route: route 1 left violations on held net clknet_leaf_41_u_window.gen_part\[0\].u_weight.clk, which is routed again
    metal_route: 45 nets routed on M2 to M4, 0 violations (544 s)
    metal_route: DRC check 1, 18 markers on changed nets, 0 same-net markers inside the net's own metal, 80 markers on held nets alone (219 s)
    metal_route: DRC check 2, 2 markers on changed nets, 0 same-net markers inside the net's own metal, 80 markers on held nets alone (197 s)
    metal_route: released _41354_: markers that no patch repairs
    7_route.log
    metal_route: 46 nets to route, 67454 held
    metal_route: 46 nets routed on M2 to M4, 0 violations (142 s)
    metal_route: DRC check 1, 17 markers on changed nets, 0 same-net markers inside the net's own metal, 80 markers on held nets alone (210 s)
    metal_route: DRC check 2, 0 markers on changed nets, 0 same-net markers inside the net's own metal, 80 markers on held nets alone (188 s)
    metal_route: 67454 held nets compared, 0 differ

So three held nets were routed again besides the changed ones: ``_42329_``, ``_41354_`` and
the clock leaf net ``clknet_leaf_41_u_window.gen_part[0].u_weight.clk``, whose wire lay on
M2 to M4 already. The flow's timing of the result: setup +9.3 ps at SS and hold +3.4 ps at
FF (revision A +10.4 and +3.4 ps in the same session type), so timing is met in metal alone,
with no hold repair needed, but below the release target of +25 ps.

``signoff run signoff/rxfft_eco.toml --record --out build/signoff/rxfft_eco -j 6``, run in
the clone after the ECO: **SIGNOFF FAIL**, 26 passed, failed frozen and clocks; not
applicable lock, antenna, rebuilt, levels, faults, record. The goals passed (8 of 8:
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0,
``eco_nets_rerouted`` 49, power 71.34 mW with clock 3.58 mW), and so did drc (0), routing,
equiv, rtl, structure, gatesim, bench and mutants. Setup at SS +10.9 ps, hold at FF +3.4
ps, IR drop 0.93%, wire length 468,160 um.

::

    FAIL  frozen       10 of 13 items passed
            fail layer/V4: 3 changes: _42154_ (VIA45 gone from 64.188 102.636), net1413 (VIA45 gone from 73.356 92.22), net3113 (VIA45 gone from 73.02 97.836)
            fail layer/M5: 3 changes: (the same three vias)
            fail layer/M1: 45 changes: _40682_ (VIA12 gone from 62.829 87.669), _40691_ (VIA12 new at 63.585 96.705), ... [open]
    FAIL  clocks       11 of 16 items passed (the port skew and slew of revision A's tree, 47.2 to 49.4 ps and 86.2 ps)
    PASS  equiv, rtl, structure, routing, lvs, slack, bench, gatesim, power, ir, macros, electrical, ...

``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline`` and layers M6, M7 and
V5 to V7 are unchanged. ``_42154_`` and ``net1413`` only lose pins, but their trim was
refused because a kept part of their wire stood within 72 nm of a lost pin; ``net3113``
gains pins. Routed again on M2 to M4, each loses its VIA45. On the trial database all three
nets were routed again as well, but none had a VIA45 there. The M1, V4 and M5 items are in
``signoff/pending`` with these causes.

The project's checks on revision B, run in the clone after the ECO with the same make
targets as ``make signoff`` (``build/signoff-logs/*-B.log``):

=======================  ======  ==================================================
check                    result  figure
=======================  ======  ==================================================
views-check (B)          pass
scan-shift-eco           pass    16 chains, the same lengths as revision A
loop-slack-eco           pass    ramp loop +116.9 ps at SS, extracted
macros-frozen            pass
macros-frozen-mutant     pass
spare-list-eco           pass    1,617 spares in 77 groups, 22 used (``doc/spare_cells.csv``)
spare-check on B         fail    register cover: 34.1  um at ``u_ramp.plan_empty``
=======================  ======  ==================================================

``make spare-check`` judges revision A's plan: on revision B every item passes but register
cover, since g042 and g043 are no longer complete and free, so the ramp's registers are
34.1 um from the nearest complete free group. That is the expected state after a change and
is listed, not hidden. ``revb-bench``, ``revb-units`` and ``unit-mutants`` passed inside
``make signoff``.

Spares used by revision B, by kind and region (from ``doc/spare_cells.csv``): g042
(``u_window`` region): sdfh 1, nand2 2, inv 2, oai22 1, ao21 1, and2 1, buf 2, bufs 1;
g043 (``u_engine``): nand2 1, inv 2, oa21 1, and2 1, buf 2, bufs 1; g038
(``u_desc_queue``): nand2 1, bufs 1; g055 (``u_window``): inv 1. 1,595 spares stay free,
in 73 complete free groups.
