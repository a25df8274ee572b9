Release 1.2 run
===============

Release 1.2 builds both revisions with the clock structure of ``doc/floorplan.rst`` (section Clocking) and the flow stages reading the constraints in sign-off's order (``runs/flow_signoff.rst``). The build was one uninterrupted ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` at commit f4834e7, in a fresh clone with an empty build folder, with nothing else heavy on the machine while it ran. Its two sign-off runs carry ``--record``, so they are the record runs of both revisions. ``signoff run signoff/rxfft.toml --release`` and then ``signoff run signoff/rxfft_eco.toml --release`` ran after it in the same clone, one at a time. Every figure in this record comes from that build.

Revision A, stage by stage
--------------------------

======================  ========  =========  ============  =========  ===========  ==========================================
stage                   time      setup WNS  setup TNS     hold       hold cells   note
======================  ========  =========  ============  =========  ===========  ==========================================
synthesis               78 s      n/a        n/a           n/a        n/a          66,369 cells
global placement        512 s     n/a        n/a           n/a        n/a
placement               47 s      +28.3 ps   0             n/a        n/a
tree, before repair     472 s     -112.3 ps  -256.2 ps     n/a        n/a          no register delayed for a macro
tree, repaired                    +2.7 ps    0             n/a        421
reset bypass            170 s                              +28.2 ps   9 more       shift mode, both corners
port leaves             229 s     -13.3 ps   -30.6 ps                              six leaves retapped, on global routes
global route, first     507 s     -15.0 ps   -29.0 ps      n/a                     no overflow
global route, repaired            +10.4 ps   0             n/a        1,241        10 ps setup margin
detailed route          2,371 s                                                    0 violations
routed, extracted                 +15.2 ps   0             +0.6 ps
repaired and rerouted   2,548 s   +30.2 ps   0             +4.6 ps    1,259        123 nets, 0 violations, 464,342 um
======================  ========  =========  ============  =========  ===========  ==========================================

Timing in this table is the flow's own: setup at SS and hold at FF in the functional mode, on placement estimates, global routes or extracted wires as the stage has them, with the port budgets taken from the register that the constraints chose on those wires. The reset bypass stage reports the worst hold or removal slack from each reset port in shift mode:

::

    apb_presetn: 7 delay cells, worst hold or removal slack -287.9 ps before, 28.2 ps after
    rst_n: 2 delay cells, worst hold or removal slack -21.1 ps before, 42.3 ps after

The port leaf stage's report (``build/flow/reports/5_port_clock.rpt``):

::

    before: 293 port registers, worst at SS +63.8 ps (u_ramp.m_axis_tuser[21]$_DFFE_PP_/CLK)
    before: 293 port registers, worst at FF +57.2 ps (u_ramp.m_axis_tuser[21]$_DFFE_PP_/CLK)
      clkbuf_leaf_11_u_buffer.buffer_clk\[1\]: +30.2 ps, input from clknet_0_u_buffer.buffer_clk\[1\] (estimate +11.6 ps), was clknet_1_0__leaf_u_buffer.buffer_clk\[1\]
      clkbuf_leaf_24_u_ramp.ramp_clk: +62.2 ps, input from clknet_1_1_0_u_ramp.ramp_clk (estimate -5.4 ps), was clknet_2_2_0_u_ramp.ramp_clk
      clkbuf_leaf_15_u_ramp.ramp_clk: +63.8 ps, input from clknet_1_1_0_u_ramp.ramp_clk (estimate -10.3 ps), was clknet_2_2_0_u_ramp.ramp_clk
      clkbuf_leaf_23_u_ramp.ramp_clk: +61.5 ps, input from clknet_1_1_0_u_ramp.ramp_clk (estimate -10.5 ps), was clknet_2_2_0_u_ramp.ramp_clk
      clkbuf_leaf_14_u_ramp.ramp_clk: +60.8 ps, input from clknet_1_0_0_u_ramp.ramp_clk (estimate +14.8 ps), was clknet_2_2_0_u_ramp.ramp_clk
      clkbuf_leaf_45_u_ramp.ramp_clk: +41.8 ps, input from clknet_2_2_0_u_ramp.ramp_clk (estimate -3.0 ps), was clknet_2_0_0_u_ramp.ramp_clk
    after: 293 port registers, worst at SS +39.5 ps (u_buffer.gen_bank[6].read_register[9]$_DFFE_PP_/CLK)
    after: 293 port registers, worst at FF +42.2 ps (u_ramp.m_axis_tuser[21]$_DFFE_PP_/CLK)

The tree stage's SRAM clock report (``build/flow/reports/4_cts_sram_clock.rpt``, placement estimates): the twins' taps sit 0 to 8 levels above their gates, and the leads at FF over the launch registers other than port registers are 58.2 to 64.9 ps for bank group A, 48.4 to 49.3 ps for bank group B, 58.7 to 59.2 ps for the twiddle tables, 60.3 ps for the sine table and 57.7 ps for the window's roll-off table. The window's head buffer has no launch register outside the port registers (51.8 ps over those). The routed figures are those of ``make clock-targets`` below.

The post-route repair resized one driver for slew (``u_engine.u_bfly.g_cmul[1].u_cmul.g248_``, BUFx2 to BUFx3), added 55 cells and resized or moved 6, took the hold cells from 1,241 to 1,259, and routed 123 nets again with no router violation.

Revision B
----------

The ECO (``eco/revision_b.tcl``, 1,242 s) made revision B from this revision A:

::

    revision B: 20 cells added, 88 pins moved, no cell removed
    phase fan-in: 223 cells, 13 of them copied
    scan chain 10: u_ramp.load_phi$_SDFFE_PN0N_ ahead of u_ramp.reload$_SDFFE_PN0N_
    kept as scan flops: u_ramp.rsvd_pending$_SDFF_PN0_ and u_ramp.rsvd_event$_SDFF_PN0_, whose output is tied off
    7_eco: 20 cells added, 0 moved or resized, 0 removed, 45 nets routed again
    7_eco: WNS 30.8 ps, TNS 0.0 ps

Sign-off in the build
---------------------

``make signoff`` ran ``signoff run --record`` on revision A beside the ECO, and on revision B after revision B's views, each at four jobs:

::

    SIGNOFF PASS rxfft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxfft_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record (``runs/signoff.csv``, 16 figures for each revision). Revision B's bench, coverage, mutant and gate-level checks ran the continue runs (``continue_limits``, ``continue_stalls`` with seed 1, ``continue_resets``) from the patched copy's design file, each passing on the synthesized and the final netlist from three random starts and from all ones.

========================  ===============================  ===============================
figure                    revision A                       revision B
========================  ===============================  ===============================
setup at SS, func         +31.3 ps                         +31.3 ps
setup at TT, FF, func     +140.1 ps, +193.7 ps             +140.1 ps, +194.9 ps
setup at SS, shift        +391.4 ps                        +391.7 ps
hold, worst of all        +4.6 ps (FF)                     +4.7 ps (FF)
slew, capacitance         no pin over                      no pin over
port skew, clk            38.1 ps SS, 30.2 ps TT, 26.8 ps  38.2 ps SS, 30.2 ps TT, 26.9 ps
                          FF; 0 of 293 over                FF; 0 of 293 over
clock skew (sign-off)     95.8 ps                          95.9 ps
clock slew at TT          50.4 ps                          50.4 ps
routing, DRC              0 violations, 0 DRC              0 violations, 0 DRC
IR drop per rail          0.93% VDD, 0.88% VSS             0.93% VDD, 0.88% VSS
power                     71.18 mW                         71.18 mW
clock, sequential         3.51 mW, 7.85 mW                 3.51 mW, 7.85 mW
combinational, SRAMs      7.97 mW, 51.84 mW                7.97 mW, 51.84 mW
cell area                 9,224.8 um2                      9,226.8 um2
wire length               464,342 um                       464,522 um
synthesized cells         66,355                           66,400
coverage                  99.4% lines, 99.1% branches      99.4% lines, 99.1% branches
mutants                   90% (control 95%)                90% (control 95%)
symbol cycles             4,424                            4,424
ECO cells                 n/a                              20 added, 0 moved; clock tree,
                                                           pins, pin order, outline frozen
========================  ===============================  ===============================

The worst setup path at SS is ``u_engine.u_agu.radix2`` into ``u_engine.u_bfly.t3_re[15]``, an internal path: the input port paths that the flow had timed optimistically before its constraints were read in sign-off's order no longer lead. The worst port register at SS is ``u_desc_queue.desc_ready``, 38.1 ps early; at FF ``u_ramp.m_axis_tuser[21]``, 26.8 ps late.

The project's checks in the build
---------------------------------

After both sign-off runs, ``make signoff`` ran the project's own checks on the release build. Its summary reads ``24 passed, 1 failed`` in 11,774 s; every step before the checks passed (route, gds, views A, eco, revb-design, views B and both sign-off runs).

=====================  =======  ================================================================================
step                   result   figure
=====================  =======  ================================================================================
scan-shift             pass     16 chains, 8,249 flops, 1,114 shifts on clk and 190 on apb_pclk
scan-shift-mutant      pass     the broken netlists fail
scan-shift-eco         pass     16 chains, 8,250 flops; chain 10 at 545 flops, the shortest core chain 544
fourstate, mutant      pass     both
clock-targets          fail     clk skew 95.8 ps at SS and 76.4 ps at FF against 80 and 60 ps; the other 18
                                items pass (``runs/clock_power.rst``, section Release build)
clock-targets-mutant   pass     the delayed copy fails every item it must
loop-slack-final       pass     loop slack +109.8 ps at SS on revision A's extracted wires
loop-slack-eco         pass     loop slack +118.8 ps at SS on revision B's
check-final            pass     10 passed: scan chains complete and balanced, routing within M7, SLVT share
macros-frozen, mutant  pass     the 14 SRAMs unmoved; a copy with one moved by 1 um fails
views-check-mutant     pass     a Liberty with a pin removed and a LEF with a pin renamed fail
revb-bench             pass     20 runs on revision B, the two cross runs failing as they must
revb-units             pass
unit-mutants           pass
report-paths           pass     the stall path into bank A0: +134.5 ps at SS, +251.3 ps at FF
=====================  =======  ================================================================================

The one failure is the project's clock skew target, listed in ``signoff/pending`` with this build's figures and its cause. It is not a sign-off check, so it does not stand in the way of either verdict.

Release runs
------------

With the build finished and nothing else running, the clone was moved to commit c07c75e, which commits the record that the build wrote (``runs/signoff.csv``) and the pending row's new figures and changes no stage input, and the two release runs ran one after the other at eight jobs:

::

    signoff run signoff/rxfft.toml --release -j 8          (909 s)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxfft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/rxfft_eco.toml --release -j 8      (1,081 s)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxfft_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each release run gave the same figures as the build's run of its revision. The checks that are not applicable give their reasons: ``frozen`` (revision A freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view is listed), ``levels`` (no macro is a hardened block) and ``faults`` (no planted fault is listed).

Pictures
--------

``doc/layout.png`` (``make image-final``) and ``doc/clock_tree.png`` (``make image-clock``) were drawn from this build's revision A after the release runs. ``make clock-wire`` on the same database reads 16,667 um of clock wire on 472 nets, and ``make clock-wire-mutant`` fails the tree stage's unrouted database as it must.

What was not run
----------------

- ``make views-all`` was not run on its own: ``make signoff`` wrote and loaded both revisions' views through ``views-check``.
- The routed trial's ramp branch attempts were not repeated on this build; the clock skew target stays open.
