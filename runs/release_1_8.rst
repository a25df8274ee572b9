Release 1.8 run
===============

Release 1.8 has the RTL of release 1.4 and a new layout of both revisions, made by the flow of
commit aba74b1. Release 1.7's layout left setup at SS at +14.5 ps in both revisions, against
+24.7 and +24.9 ps stated for release 1.6, and clock skew at 71.0 ps at FF, against 70.5 ps
stated for release 1.3. This record gives the trace of both figures, the mend in the two
routed stages of the flow, and the build that made both revisions again from an empty build
folder at commit aba74b1.

Release 1.7, traced
-------------------

Setup at SS on release 1.7's stage databases, timed in a scratch session with the flow's
libraries, the SDC alone and the database's own extraction:

======================================  =========  ==================================================
database                                setup      worst path at SS
======================================  =========  ==================================================
``5_route.odb``, routed and extracted   +21.7 ps   ``u_ramp.stall`` to ``u_buffer.gen_bank[6].read_register[7]``
``6_repair.odb``, after the repair      +8.4 ps    ``u_ramp.stall`` to ``u_buffer.gen_bank[6].read_register[31]``
``6_final.odb``, after the flavours     +14.5 ps   the same path
======================================  =========  ==================================================

So the post-route repair spent 13.3 ps and the clock flavour stage gave 6.1 ps back. The
path runs from ``u_ramp.stall`` through the bank select logic and ``load_slew4010``
(BUFx16f, RVT), which drives bank 6's read select over a long wire. On ``5_route.odb`` it
drove 58 loads in 142.9 ps. The repair stage began with ``repair_design``, which on the
routed database has no parasitics to work from and reads every net as a wire load: it
reported 34 slew violations and added 30 buffers in 29 nets, where the extracted wires had
no slew or capacitance violator at all (``6_routed_hold.rpt``). One of them, ``wire4682``,
took 52 of ``load_slew4010``'s loads, and that leg, 40.1 ps for the buffer and 135.6 ps to
and through ``u_buffer.g4260_``, put ``read_register[31]`` at +8.4 ps, where it had +22.4 ps.
Setup repair then ran only below 0 ps, and hold repair could spend setup down to +20 ps, so
no step of the stage looked at the release floor.

The clock flavour stage then kept swaps while setup stayed above +10 ps. Its port swaps of
the ramp's upper buffers took setup to +20.7 ps, and its skew swap of
``clkbuf_1_1__f_u_buffer.buffer_clk[1]``, above bank 6's read registers, to +14.6 ps. It
tried eight skew swaps and kept four. Two were refused for setup under +10 ps, one
(``clkbuf_leaf_31_u_ramp.ramp_clk``) because the worst port register moved from 42.6 to
42.7 ps, and one gained nothing. The candidates came from the SS ends alone, so the FF ends,
both in the ramp's branch (``u_ramp.m_axis_tdata[8]`` and
``u_ramp.u_rotator.re_sum_pair[3]``), were never aimed at, and the early end's leaf was
already RVT, with no slower flavour.

Mend
----

Commits 8e0a77b and aba74b1 change the two stages on the routed database and nothing before
them, so the stage databases up to ``5_route.odb`` are byte for byte those of release 1.7.

- Post-route repair (``flow/route_repair.tcl``): no ``repair_design``. Slew stays repaired
  on the extracted wires by resizing, as before. Setup repair takes the release floor,
  25 ps, as its setup margin, where it ran only below 0 ps, and so does hold repair, where
  it could spend setup down to 20 ps. The stage's summary line gives the setup before the
  rerouted nets are routed.
- Clock flavour stage (``flow/clock_vt.tcl``), on the routed and extracted wires:

  - It starts with a data path step: while setup at SS is under the floor plus 15 ps of room
    for the clock swaps, the logic cell of the worst path whose next faster flavour leaves
    the best setup, with hold at FF above +3 ps, takes it. It ends with the same step to the
    floor alone, since the slew swaps keep no setup floor. The flavours share one layout, so
    no wire changes; the final extraction has the same 562,398 segments on the trial below.
  - Port and skew swaps keep setup above the release floor, where the floor was 10 ps.
  - Skew candidates come from the corner further over its limit first and then the other,
    and the buffers above the earliest leaf may take the slower flavour too.
  - Skews and the worst port register are compared in tenths of a picosecond, as reported.
  - A skew swap may take the worst port register to 42.4 ps, 2 ps under sign-off's 44.4 ps.
    Speeding a leaf moves the port registers' mean too, so with the port step's 40 ps, which
    that step leaves exceeded by a few tenths, nearly every skew swap was refused by 0.1 ps.

The stage's report (``6_clock_vt.rpt``) gives setup and hold after each step.

Trials before the build, all from release 1.7's ``5_route.odb`` or ``6_repair.odb``:

=====================================  =========  =====================  ==========  ==========================
trial                                  setup      skew SS / FF           worst port  note
=====================================  =========  =====================  ==========  ==========================
repair steps with repair_design        +21.7 ps                                      72 cells added, 160 nets
repair steps without it                +21.7 ps                                      42 cells added, 111 nets
flavour stage 8e0a77b on old repair    +36.4 ps   83.9 / 68.7 ps         41.0 ps     skew port bound 41 ps
post-route repair 8e0a77b, routed      +25.3 ps                                      1,962 s, 231 router markers
flavour stage 8e0a77b on new repair    +40.9 ps   87.8 / 71.4 ps         41.4 ps     skew port bound 41 ps
flavour stage aba74b1 on new repair    +40.9 ps   76.4 / 67.5 ps         42.0 ps     skew port bound 42.4 ps
=====================================  =========  =====================  ==========  ==========================

Setup here is the flow's own, with the continue room. The two repair rows time the repair
steps on ``5_route.odb`` without the incremental route, with ``repair_design`` and 20 ps
margins and without it and 25 ps margins: both end at +21.7 ps on the input path from
``m_axis_tready`` to ``u_desc_queue.receive_count[1]`` on those estimates, and in release
1.7 the first kind lost 13.3 ps once routed. A first data path step ran OpenROAD's
``repair_timing -sequence vt_swap``. It took hold at FF to +1.0 ps; on the routed database
it stops with a segmentation fault unless global routing is started, and with global routing
started the final extraction lost 1,768 segments, so nets had lost wire. It was replaced by
the step above before any build. The last trial, 8 threads on the same ``5_route.odb``, is the build's own post-route
repair and flavour stage: the build's ``6_final.odb`` is byte for byte its database (section
How the build ran).

How the build ran
-----------------

``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` at commit aba74b1 in a fresh clone,
with ``build`` a link to an empty folder, from synthesis to the project's checks, without a
stop. Beside it ran the trials' sign-off runs of revision B and ``.ci/run`` on a clean clone
at low priority, which passed (6 of 6) at aba74b1. The stage databases of revision A up to
``5_route.odb`` are byte for byte those of release 1.7, and ``6_repair.odb`` and
``6_final.odb`` byte for byte those of the last trial above.

Revision A
----------

======================  ========  =========  ============  =========  ===========  ==========================================
stage                   time      setup WNS  setup TNS     hold       hold cells   note
======================  ========  =========  ============  =========  ===========  ==========================================
synthesis               58 s      n/a        n/a           n/a        n/a          66,062 cells
global placement        432 s     -18.3 ps   -241.2 ps     n/a        n/a          ideal clocks, with the continue room
placement               47 s      -116.0 ps  -116.0 ps     n/a        n/a          ideal clocks
tree, repaired          378 s     +2.1 ps    0             n/a        340          as release 1.7
reset bypass            103 s                              +44.2 ps   9 more       shift mode, both corners
port leaves             245 s     -34.4 ps   -316.7 ps                             as release 1.7
global route, repaired  249 s     +10.1 ps   0             +5.1 ps    473          no overflow
detailed route          1,790 s                                                    0 violations
routed, extracted                 +21.7 ps   0             -2.3 ps
repaired and rerouted   1,775 s   +25.3 ps   0             +4.6 ps    515          42 cells added, 111 nets routed again
clock flavours          238 s     +40.9 ps   0             +5.0 ps    515          11 data, 4 port and 15 skew swaps
======================  ========  =========  ============  =========  ===========  ==========================================

Times are those of the build. Setup in this table is the flow's own and includes the
continue room at the three ramp registers. The post-route repair's setup is read at the
start of the clock flavour stage, on its routed and extracted wires. Its repair added the
42 hold buffers, resized 8 cells for slew on the extracted wires, one of them twice
(``6_slew_resize.rpt``), and gave 2 a faster flavour in setup repair; its incremental detailed route ended with 231
markers in ``6_repair_drc.rpt``, where release 1.7's had 810, and the stage goes on past
them. The clock flavour stage (``build/flow/reports/6_clock_vt.rpt``, the swap lines left
out):

::

    routed: setup at SS 25.3 ps, hold at FF 4.6 ps
    data paths: 11 cells to a faster flavour for a setup margin of 40.0 ps; setup at SS 40.9 ps, hold at FF 4.6 ps
    before: 294 port registers, worst at SS +60.3 ps (u_ramp.m_axis_tdata[0]$_DFFE_PP_/CLK)
    before: 294 port registers, worst at FF +49.9 ps (u_ramp.m_axis_tdata[0]$_DFFE_PP_/CLK)
    port register leaves: setup at SS 40.9 ps, hold at FF 5.0 ps
    skew before: SS 91.9 ps, u_ramp.m_axis_tdata[8]$_DFFE_PP_/CLK to spare_g058_sdfh_0/CLK
    skew before: FF 71.4 ps, u_ramp.m_axis_tdata[8]$_DFFE_PP_/CLK to u_ramp.u_rotator.re_sum_pair[3]$_DFFE_PP_/CLK
    skew after: SS 76.4 ps, u_ramp.m_axis_tdata[8]$_DFFE_PP_/CLK to u_ramp.u_rotator.re_cos_low[46]$_DFFE_PP_/CLK
    skew after: FF 67.5 ps, u_ramp.m_axis_tdata[8]$_DFFE_PP_/CLK to u_ramp.u_rotator.re_scaled[17]$_DFFE_PP_/CLK
    clock skew: setup at SS 40.9 ps, hold at FF 5.0 ps
    round 1: worst clock pin slew at TT 56.6 ps
    clock pin slew: setup at SS 40.9 ps, hold at FF 5.0 ps
    after: 294 port registers, worst at SS +38.5 ps (u_ramp.m_axis_tdata[0]$_DFFE_PP_/CLK)
    after: 294 port registers, worst at FF +42.0 ps (u_ramp.m_axis_tdata[0]$_DFFE_PP_/CLK)
    data paths again: 0 cells to a faster flavour for a setup margin of 25.0 ps; setup at SS 40.9 ps, hold at FF 5.0 ps

Of the 30 swaps, 29 are to SLVT and one, ``clkbuf_leaf_28_u_ramp.ramp_clk``, to RVT.

``signoff run signoff/rxfft.toml --record`` inside ``make signoff``: **SIGNOFF PASS**, 27
passed; not applicable lock, frozen, antenna, rebuilt, levels, faults, record.

==============================  ==============================  ==============================
figure                          release 1.7 build               release 1.8 build
==============================  ==============================  ==============================
setup at SS                     +14.5 ps                        +41.3 ps
hold at FF                      +5.0 ps                         +4.8 ps
port skew, SS / TT / FF         42.2 / 36.5 / 39.7 ps           38.5 / 40.3 / 42.0 ps
clock pin slew at TT            56.6 ps                         56.6 ps
power, clock power              71.36 mW, 3.66 mW               71.38 mW, 3.67 mW
IR drop VDD                     0.93%                           0.93%
cell area, wire length          9,349.0 um2, 470,401 um         9,340.9 um2, 470,490 um
hold cells                      515                             515
==============================  ==============================  ==============================

Worst setup paths at SS
-----------------------

================  =========================================================  ==========================================================
revision          release 1.7 build                                          release 1.8 build
================  =========================================================  ==========================================================
A                 +14.5 ps, ``u_ramp.stall`` to                              +41.3 ps, ``m_axis_tready`` to
                  ``u_buffer.gen_bank[6].read_register[31]``                 ``u_desc_queue.receive_count[1]``
B                 +14.5 ps, the same path                                    +41.2 ps, ``m_axis_tready`` to
                                                                             ``u_desc_queue.receive_count[1]``
================  =========================================================  ==========================================================

From sign-off's slack check of each revision's record run. On release 1.8's revision A the
path from ``u_ramp.stall`` to ``u_buffer.gen_bank[6].read_register[31]`` has +45.7 ps at SS
(the flow's libraries, the SDC and ``6_final.spef``, in a scratch session). The new worst path
starts at the input ``m_axis_tready``, whose budget is the specification's, and crosses from
the ramp's side on a long wire (``place3701``, 112.3 ps at SS) into the queue's receive
count.

Clock targets
-------------

``make clock-targets`` on the build (extracted wires, the views' SPEF):

::

    NOTE clk insertion at SS: min 285.1, mean 321.6, max 361.5 ps over 8324 registers
    NOTE clk insertion at FF: min 167.9, mean 192.6, max 235.5 ps over 8324 registers
    NOTE clk skew behind u_buffer.u_clock_gate_b.u_icg, 572 registers: SS 67.6 ps, FF 54.2 ps
    NOTE clk skew behind u_ramp.u_clock_gate.u_icg, 1313 registers: SS 76.4 ps, FF 67.5 ps
    PASS clk skew at SS: 76.4 ps over 8324 registers, limit 80.0 ps
    FAIL clk skew at FF: 67.5 ps over 8324 registers, limit 60.0 ps
    PASS clk insertion at SS: 361.5 ps at u_ramp.u_rotator.re_cos_low[46]$_DFFE_PP_/CLK, limit 400.0 ps
    PASS delayed registers: 0, limit 0
    PASS SRAM u_buffer.u_bank_b0.u_macro: clock at FF 135.8 ps, SS 201.3 ps, lead at FF 45.4 ps, SS 119.5 ps over 75 launch registers (1 port registers besides), worst hold at FF 35.5 ps, worst setup at SS 100.9 ps
    PASS SLVT share 83 of 67321 cells (0.1%) without fillers, taps and decaps, 215 of 169608 (0.1%) with them
    19 passed, 1 failed

Every macro with launch registers meets the 45 ps lead at FF: banks a0 to a3 68.6 to
81.7 ps, b0 to b3 45.4 to 49.9 ps, the twiddle tables 70.9 to 71.5 ps, the sine table
64.4 ps and the rc table 62.1 ps, with hold at every macro input +35.5 ps or more at FF and
setup at every macro input +52.6 ps or more at SS. Both skew ends lie in the ramp's branch
at both corners, which spreads over exactly the skew.

=================================  ========================  ========================  ========================
project target                     release 1.3 layout        release 1.7 layout        release 1.8 layout
=================================  ========================  ========================  ========================
setup at SS, revision A            +11.2 ps                  +14.5 ps                  +41.3 ps
setup at SS, revision B            +10.9 ps                  +14.5 ps                  +41.2 ps
clock skew, SS and FF              87.7 and 70.5 ps          87.7 and 71.0 ps          76.4 and 67.5 ps
SRAM lead at FF, every macro                                 45.5 to 81.7 ps           45.4 to 81.7 ps
registers below another leaf                                 0                         0
revision B, VIA45 lost                                       0                         0
=================================  ========================  ========================  ========================

Release 1.6 stated +24.7 ps (revision A) and +24.9 ps (revision B) for setup, and release 1.5
reached 74.1 and 65.1 ps of skew.

Revision B
----------

The ECO used 23 spares in groups g039, g038, g007 and g009, with no cell added, moved,
resized or removed. It trimmed 7 nets, none with a gap, and routed 42 again
(``build/eco/reports/7_eco_summary.rpt``). ``load_phi`` is again ``spare_g039_sdfh_1``. The
ECO stage took 1,342 s.

``signoff run signoff/rxfft_eco.toml --record`` inside ``make signoff``: **SIGNOFF OPEN**,
27 passed, open frozen; not applicable lock, antenna, rebuilt, levels, faults, record:

::

    OPEN  frozen       12 of 13 items passed
            fail layer/M1: 46 changes: _22277_ (VIA12 new at 71.955 63.297), _40603_ (VIA12 gone from 68.085 91.449), ... [open: ...]
    PASS  parasitics   3 of 3 items passed
    PASS  routing      5 of 5 items passed

V4 to V7 and M5 to M7 held every shape. Goals 8 of 8 (``eco_nets_rerouted`` 49: the 42
routed nets and the 7 trimmed ones). Setup +41.2 ps at SS, on revision A's own worst path,
hold +4.5 ps at FF, power 71.38 mW. The worst path into ``spare_g039_sdfh_1`` at SS starts at
``u_ramp.current_end[3]`` and has +238.3 ps, on the ECO's own extraction
(``build/eco/6_final.spef``) with the flow's libraries and the SDC, propagated clocks, in a
scratch session.

Project checks
--------------

``make signoff`` ended with 27 steps passed and 1 failed, in 10,006 s:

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
clock-targets            fail    19 passed, 1 failed: skew 67.5 ps at FF
clock-targets-mutant     pass
loop-slack-final         pass    ramp loop +178.9 ps at SS, extracted
loop-slack-eco           pass    ramp loop +197.4 ps at SS, extracted
check-final              pass
macros-frozen, -mutant   pass
views-check-mutant       pass
revb-bench, revb-units   pass
unit-mutants             pass
report-paths             pass    ``u_ramp.stall`` into bank A0 +52.6 ps at SS
spare-check, -mutant     pass    78 groups, 1,638 cells, 194.5 um2 (2.08%), farthest
                                 register 18.85 um against 21 um
spare-list-eco           pass    23 spares used in groups g039, g038, g007 and g009
=======================  ======  ==========================================================

``runs/signoff.csv`` is the record that the two ``--record`` runs wrote in the build's clone.

Not done or not met
-------------------

- Clock skew misses its target at FF (67.5 ps against 60 ps, ``signoff/pending``), with a
  port register of the ramp the earliest and a register of the ramp's rotator the latest.
  Three changes to the clock flavour stage were tried on the trials (both corners' ends and
  the buffers above the earliest leaf, comparison in tenths, the skew swaps' port bound);
  the stage stops where every swap left at either corner's ends gains nothing or grows the
  skew at the other corner.
- Revision B cannot hold M1 (``signoff/pending``). No ``--release`` run was made.
- The post-route repair stage goes on past the 231 markers that its router left; sign-off's
  routing and DRC checks pass on the final database. Not traced.
- Against release 1.7, bank A0's worst input path at SS, from ``u_ramp.stall``, fell from
  +59.1 to +52.6 ps, hold at FF from +5.0 to +4.8 ps in revision A and from +5.1 to +4.5 ps
  in revision B, and bank b0's lead at FF from 45.5 to 45.4 ps. All are still met.
