Release run
===========

The release build was made in a fresh clone with an empty build folder, at eight threads. ``make route gds`` started at commit 27333ca and built revision A from synthesis to detailed routing. The clone was moved forward while that ran, to commit b9aeca7 before detailed routing ended and to 90b677f before the post-route repair, which failed twice on the way (below) and was run again at 90b677f. None of those commits changed an input of a stage before the repair, so every stage's content stamp is that of commit 90b677f. ``make signoff`` at commit 2490689 then reused revision A's stages by their stamps, made revision B by the ECO, wrote and loaded the views of both, ran sign-off on both and ran the project's checks.

Revision A, stage by stage
--------------------------

======================  ========  =========  ============  =========  ===========  ==========================
stage                   time      setup WNS  setup TNS     hold       hold cells   note
======================  ========  =========  ============  =========  ===========  ==========================
synthesis               56 s      n/a        n/a           n/a        n/a          66,369 cells
global placement        311 s     n/a        n/a           n/a        n/a
placement               38 s      +28.3 ps   0             n/a        n/a
tree, before repair     346 s     -79.3 ps   -2,238.8 ps   n/a        n/a          SRAM launch delay applied
tree, repaired                    +1.4 ps    0             +5 ps      2,708        all HB1 or HB2
reset bypass            137 s                              +18.2 ps   8 more       shift mode, both corners
global route, first     331 s     -70.5 ps   -1,420.1 ps   n/a                     no overflow
global route, repaired            +0.6 ps    0             +5.0 ps    3,038
detailed route          2,245 s                                                    0 violations, 480,069 um
routed, extracted                 -13.7 ps   -163.3 ps
repaired and rerouted   1,735 s   +5.7 ps    0             +4.3 ps    3,164        316 nets, 0 violations
======================  ========  =========  ============  =========  ===========  ==========================

Timing in this table is the flow's own: setup at SS and hold at FF in the functional mode, on placement estimates, global routes or extracted wires as the stage has them. The reset bypass stage reports the worst hold or removal slack from each reset port in shift mode:

::

    apb_presetn: 7 delay cells, worst hold or removal slack -275.2 ps before, 41.1 ps after
    rst_n: 1 delay cells, worst hold or removal slack -11.5 ps before, 18.2 ps after

Post-route repair
-----------------

The repair stage failed twice before it ran through.

- Its first version timed nothing on the extracted wires. Timing read -13.7 ps, but ``repair_timing`` reported no setup violation, since the resizer had taken every net as a wire load. The SPEF is now read again after ``repair_design`` and the resizer is told that the parasitics come from the routed wires (commit eccb41f). On the same database the slack after ``repair_design`` then read +10.7 ps, because the slew repair had also mended the worst paths.
- The router then stopped 20% into its first pass on a pin of a net that the repair had not touched:

  ::

      [ERROR DRT-1231] Pin u_ramp.user8\[21\]$_DFFE_PN_/SE does not have access point

  The route step now removes such a net's wires and runs again (commit 90b677f). Here that was the scan enable leaf ``net944``, and the second attempt ran clean.

Of the stage's own repairs, ``repair_design`` inserted 30 buffers and resized 3 cells for 29 slew misses, setup needed nothing more, and hold took 126 delay cells. 156 cells were added, 3 resized and 316 nets routed again.

Sign-off
--------

``make signoff`` started both sign-off runs from the same build, revision A's while the ECO ran. Both runs read the pending list of the first pass, whose rows for setup, hold, slew, the shift-mode reset paths and the symbol budget no longer matched a failure. Sign-off fails a row that nothing fails under, so those rows and a record that still held the first pass's figures made the verdicts FAIL:

::

    SIGNOFF FAIL rxfft (not signed off): 24 passed; failed: slack, electrical, goals, record; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rxfft_eco (not signed off): 28 passed; failed: clocks, record; not applicable: antenna, rebuilt, levels, faults

========================  ===============================  ===============================
figure                    revision A                       revision B
========================  ===============================  ===============================
setup at SS, func         +5.7 ps                          +2.0 ps
setup at TT, func         +133.5 ps                        +133.2 ps
setup at SS, shift        +380.1 ps                        +380.1 ps
hold, worst of all        +4.2 ps (FF)                     +4.2 ps (FF)
slew, capacitance         no pin over                      no pin over
port skew at SS           113.3 ps, 76 of 292 over         113.4 ps, 76 of 292 over
port skew at TT, FF       89.5 ps, 76.4 ps                 89.4 ps, 76.4 ps
clock skew                169.6 ps                         169.3 ps
routing, DRC              0 violations, 0 DRC              0 violations, 0 DRC
IR drop per rail          0.93% (6.5 mV)                   0.93% (6.5 mV)
power                     75.0 mW, 51.8 mW in the SRAMs    75.0 mW
cells placed              70,461                           70,481
cell area                 9,626.7 um2                      9,628.7 um2
wire length               480,036 um                       480,219 um
die area                  41,780 um2                       41,780 um2
coverage                  99.4% lines, 99.1% branches      99.4% lines, 99.1% branches
mutants                   90% (control 95%)                90% (control 95%)
symbol cycles             4,424                            4,424
ECO cells                 n/a                              20 added, 0 moved, 0 removed
========================  ===============================  ===============================

The only miss of either revision is port skew. The tree stage delays every register that launches an SRAM input, for the macros' lead at FF, and some of them are port registers: at SS the worst is ``u_buffer.gen_bank[3].request_write`` at 444.9 ps against a mean of 331.5 ps, at TT and FF ``u_ramp.stall``, which feeds bank A0 through logic. The first pass, without that delay, read 50.9 ps. The pending list now holds port skew alone, for both configurations, and ``runs/signoff.csv`` the release build's figures.

Own checks
----------

Every check of the project's own in ``make signoff`` passed, and ``make signoff`` ended with ``22 passed, 2 failed``, the two failures being the sign-off runs above.

=========================  ==================================================================
check                      result in the release build
=========================  ==================================================================
scan-shift                 revision A: 16 chains, 8,249 flops, each clock on its own
scan-shift-eco             revision B: 16 chains, 8,250 flops, chain 10 545 flops
scan-shift-mutant          skip, swap, open and clock mutants each fail with a verdict
fourstate, mutant          pass, and the mutant fails
clock-targets              16 passed: all 14 SRAM leads 51.4 to 68.8 ps at FF, SLVT 0.2%
loop-slack-final           +16.7 ps (revision A, SS, extracted)
loop-slack-eco             +11.9 ps (revision B, SS, extracted)
check-final                floorplan and scan targets on the finished layout, all pass
macros-frozen, mutant      the 14 SRAMs unmoved in revision B; a copy with one moved fails
views A, views B           both load at SS and FF; views-check-mutant fails on both bad views
revb-bench                 20 passed, 0 failed, both cross runs fail on the other revision
revb-units                 pass
unit-mutants               pass: each of the three mutants fails its unit check
report-paths               stall into bank A0 +147.6 ps at SS, +233.0 ps at FF
=========================  ==================================================================

Sign-off with the revised pending list
--------------------------------------

With the pending list holding port skew alone and the record renewed by ``signoff run signoff/rxfft.toml --record --only slack,exceptions`` (committed at 0b7961e), sign-off ran again on the same build, and once more with ``--release``:

::

    SIGNOFF OPEN rxfft (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rxfft (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
    SIGNOFF OPEN rxfft_eco (not signed off): 28 passed; open: clocks; not applicable: antenna, rebuilt, levels, faults, record   (--record)
    SIGNOFF FAIL rxfft_eco (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults   (--release)

Revision B had no row in ``runs/signoff.csv``, so its run with the revised list wrote them (``--record``), and its record check did not compare. Both ``--release`` runs fail on port skew alone, since the release bars allow nothing open. Version 1.0 is the commit that holds this record, tagged ``v1.0``.

Not run or not judged
---------------------

- The record of revision A renews only the figures that had moved beyond 2% (setup and hold slack, the exception count). Its other rows are those of the first pass, within 2% of this build.
- The continue limit cases run in ``make revb-bench`` only, not in sign-off's bench of revision B.
- Antenna rules do not exist for the kit, and DRC judges 89 of 442 windows with 33,756 stock markers in rules that are broken in the stock cells, as in the first pass.

