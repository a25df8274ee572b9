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
