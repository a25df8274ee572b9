Metal-only continue change
==========================

Revision B takes the continue change on revision A's spare cells instead of new cells
(*rxfft floorplan*, section *Spare cells*). The patch session (``eco/revision_b.tcl`` with
``eco/continue.tcl``) connects free spares near the ramp's registers, lifts ``dont_touch``
from each spare it uses, and destroys the wires of every net whose pins changed. The routing
session (``eco/metal_route.tcl``) routes those nets on M2 to M4 with every other net held,
and a third session times the result on its extracted wires.

Trial on the routed trial database
----------------------------------

The patch ran on the final database of the spare trial of commit 5c22fca (75 groups, 18 um;
``runs/spare_cells.rst``), whose post-route repair ended at +19.3 ps at SS. Its report
(``build/eco/reports/7_continue.rpt``):

::

    revision B: 23 spares used, 87 pins moved, no cell added, moved or removed
    phase fan-in: 223 cells, 13 of them copied
    load_phi is spare_g042_sdfh_1, on a leaf of u_ramp.u_clock_gate.u_icg and in its chain as before
    7_start: WNS 19.3 ps, TNS 0.0 ps
    7_patch: 49 nets to route again

===================  ===================  ======================  ===============
gate or register     spare                cell                    reach
===================  ===================  ======================  ===============
load_phi continue    spare_g042_nand2_0   NAND2x1                 14.0 um
load_phi load        spare_g042_nand2_1   NAND2x1                 3.3 um
load_phi stalled     spare_g042_inv_0     INVx1                   8.7 um
load_phi held        spare_g042_inv_1     INVx1                   7.1 um
load_phi kept        spare_g043_nand2_0   NAND2x1                 13.6 um
load_phi next        spare_g042_oai22_0   OAI22x1                 11.9 um
``u_ramp.load_phi``  spare_g042_sdfh_1    SDFHx1                  3.2 um
phase step           spare_g042_and2_0    AND2x2                  3.1 um
copy 1               spare_g042_bufs_0    BUFx6f (for BUFx5)      22.9 um
copy 2               spare_g043_inv_0     INVx1                   9.4 um
copy 3               spare_g042_buf_0     BUFx2                   22.1 um
copy 4               spare_g043_inv_1     INVx1                   16.8 um
copy 5               spare_g043_buf_1     BUFx2                   14.7 um
copy 6               spare_g043_oa21_0    OA21x2                  17.0 um
copy 7               spare_g043_buf_0     BUFx2                   23.5 um
copy 8               spare_g038_nand2_1   NAND2x1                 31.4 um
copy 9               spare_g042_ao21_0    AO21x1                  37.5 um
copy 10              spare_g043_and2_0    AND2x2                  19.9 um
copy 11              spare_g042_buf_1     BUFx2                   22.9 um
copy 12              spare_g043_bufs_0    BUFx6f                  17.0 um
copy 13              spare_g038_bufs_0    BUFx6f                  24.3 um
RSVD_SEEN tie 1      spare_g042_tiehi_0   TIEHIx1                 11.2 um
RSVD_SEEN tie 2      spare_g001_tiehi_0   TIEHIx1                 10.0 um
===================  ===================  ======================  ===============

Reach is the largest distance from the spare to the drivers of its inputs and the loads of
its outputs. Every spare was the nearest free one of its kind within 21 um of the cell it
stands for. The copies reach further than that, because a copied cell's loads spread around
it. The change took 23 spares from four groups, g042 and g043 beside ``u_ramp.reload``, g038,
and g001 for the tie of the APB status bit. No cell was added, moved, resized or removed, and
the chain list is revision A's.

The routing session then stopped before its first route:

::

    metal_route: 49 nets to route, 67408 held
    [ERROR DRT-0155] Guide in net net3118 uses layer M5 (10) that is outside the allowed routing range [M2 (4), M4 (8)] with via access on [M1 (2)].

``net3118`` is one of the nets that lose loads to the tie-high spares, and it had M5 wire in
revision A. That version routed in the result database, where the router keeps the old
guides of every net.

The routing step of commit a705ee7 routes the changed nets in a session of its own, with
every other net held as special wires, copies their wires back into an unrouted copy of the
input, and checks the result with the router's DRC in a box about each changed net. A net
that loses all its loads, such as ``net3118``, is left without wire. On the same patched
database it routed all 49 nets on M2 to M4, and then stopped at its check:

::

    metal_route: routed on M2 to M4, 0 violations (232 s)
    metal_route: DRC check 1, 33 markers on changed nets (278 s)
    metal_route: no repair for marker Lef58EolKeepOut M2 {60395 103752 60403 103770} eco_phase_copy1_Y

The router counts no violation of its own, but the check finds 33 markers on changed nets
where new wires meet held ones. The step repaired corner spacing only, so the end-of-line
keep-out on M2 stopped it.

Same-net markers (commit aa0151f)
---------------------------------

The four markers that stopped the step all have ``eco_phase_copy1_Y`` as their only source,
and their box, 8 nm wide between a VIA12 and a VIA23 enclosure, lies inside the net's own M2
segment between the two vias. The same check reports markers of the same kinds on held nets
that revision A's router had routed with no violation (93 in the boxes of this trial, among
them the same 8 nm pattern on ``_42419_``). A marker with a single net whose box one shape of
that net on the layer contains is now listed and not repaired. With that, the step routed
the 49 nets, patched 30 corner-spacing markers in one round and found none on changed nets
in its second check. ``signoff run signoff/rxfft_eco.toml --only frozen,goals`` on the result:

::

    PASS base_layers, clock_tree, pins, pin_order, outline; layer/V5 to V7, M6, M7
    fail layer/M1: 48 changes (each a VIA12 new or gone)
    fail layer/V4, layer/M5: 2 changes: net1466 (VIA45 gone), net3118 (VIA45 gone)
    fail cells_added: 2 (at most 0)

Cells added and layer hold (commit b85f777)
-------------------------------------------

The two cells added are the tie-high spares ``spare_g001_tiehi_0`` and ``spare_g042_tiehi_0``:
their output is open in revision A, and sign-off's netlist of revision A does not list a
cell with no connection, so it counts them as new once they drive ``RSVD_SEEN``'s loads. The
patch now takes the constant one from a spare inverter whose input stays on its group's
tie-low net, which revision A's netlist already lists.

The attempts at holding M5 to M7 and their vias:

1. Route the changed nets on M2 to M4 with every other net held as special wires (commit
   a705ee7). M6, M7 and V5 to V7 held; two VIA45 were lost on nets that only lost pins.
2. Tie ``RSVD_SEEN`` at the input of a buffer whose loads are all logic, instead of at the
   loads. ``place3118`` beside ``rsvd_event`` drives ``net3118``, 110 um on M5 to the status
   bit's gate at (25.9, 17.6) um; tied at its input, the net keeps its pins and its wire, and
   no tie is needed at the far group g001.
3. A net that only loses pins keeps its wire less the paths that served only those pins
   (``eco/trim.tcl``). ``net1466`` lost two loads on a northern branch and keeps its VIA45
   and M5 trunk to the loads at x 142 to 148 um. In the first run of the trim, 15 nets were
   trimmed and the router was left with 2 to 12 violations (shorts and end-of-line keep-outs
   on M2) after 58 iterations: a kept segment passed over a lost pin, where the pin's new net
   needs its via. A trim is now refused where what is left on M1 to M3 comes within 72 nm of
   a lost pin; 5 nets are trimmed and 10 are routed again instead.

On the trial with all three, the patch used 22 spares, routed 42 nets again and trimmed 5
(``build/eco/reports/7_eco_summary.rpt``); the router ended with 0 violations, the check
patched 22 corner-spacing markers in one round and found none in its second, and all 67,414
held nets compared equal. Timing on the extracted wires: setup +19.3 ps at SS and hold
+5.1 ps at FF, as on the trial's revision A. ``signoff run signoff/rxfft_eco.toml --only
frozen,goals,routing`` and ``--only equiv,structure,antenna``:

::

    FAIL  frozen       12 of 13 items passed
            fail layer/M1: 44 changes: _40682_ (VIA12 gone from 62.037 87.399), _40691_ (VIA12 new at 63.585 96.705), ...
    PASS  routing      5 of 5 items passed
    goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0; eco_nets_rerouted 47
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed

So M5 to M7 and V4 to V7 are held, and M1 is not: every new connection to a cell pin lands
a V1 via, all of this kit's signal pins are on M1, and the check counts each VIA12 that is
new or gone. Measured on the first trial's result, 126 of 560 VIA12 landings on changed nets
reach up to 11 nm beyond their pin, so the M1 mask changes as well. ``signoff/pending``
holds the M1 row with this cause.

A copy of this revision B with one used spare (``spare_g042_sdfh_1``) moved by one site
(``tests/eco/move_spare.tcl``), put in revision B's place for one run (``--only
frozen,goals --out build/signoff/eco-moved``), fails as it should:

::

    fail base_layers: 2 changes: spare_g042_sdfh_1 (SDFHx1_ASAP7_75t_L gone from 62.91 96.39 MX), spare_g042_sdfh_1 (SDFHx1_ASAP7_75t_L new at 62.964 96.39 MX)
    fail cells_moved: 1 (at most 0)

On the release 1.3 build (commits 1d8adc4 and 7186b63)
------------------------------------------------------

On revision A of the release 1.3 build the same patch left the router with violations
against held wires that cover a used spare's pin: a short with ``net1809`` and end-of-line
keep-outs with ``_42329_``, then, with the scratch route stopped at 20 iterations, with
``_42329_`` and the clock leaf net ``clknet_leaf_41_u_window.gen_part[0].u_weight.clk``. The
step now routes such held nets with the changed ones (commit 1d8adc4). A corner patch of
``net3113`` then left a Min Width marker and an end-of-line keep-out against the held
``_41354_``; a marker that no patch repairs now releases the held nets it names, and the
step runs again (commit 7186b63). The second run routed 46 nets clean and held the other
67,454 unchanged. Sign-off's ``[frozen]`` on the result held the base layers, the clock
tree, the pins and outline, M6, M7 and V5 to V7, and lost three VIA45 (on ``_42154_``,
``net1413`` and ``net3113``), besides M1. So the best layer hold of this release is M6 and
above; ``runs/release_1_3.rst`` has the whole run and ``signoff/pending`` the rows.

Ideas not yet tried for the three VIA45: trim a net that only loses pins and route only the
gap near the lost pin, instead of refusing the trim; keep a rerouted net's wire above M4 as
fixed shapes of its own net; and keep pin access to the spares at the base.

Gap routing (trial on the release 1.4 database)
-----------------------------------------------

Of the four VIA45 that revision B lost on the release 1.4 build, two went with nets whose
trim was refused (``net1392`` and ``net1594``), because a kept path on M1 to M3 stood within
72 nm of a lost pin. The other two had other causes. The trim of ``_42140_`` removed a VIA45
and M5 jumper that lay on a branch to its lost loads, and ``net2351`` gained a spare's input
(``spare_g038_nand2_0/A``), so it was routed again whole.

The trim (``eco/trim.tcl``) now keeps every path on V4 and above, with the path that joins it
to the remaining pins and its M4 landing. On a net with wire above M4, a path near a lost
pin is cut out instead of refusing the trim. The pins that the rest of the wire no longer
reaches are the net's gap, and a net with wire above M4 that gains pins takes the new pins
as its gap. Such a net keeps its wire, and the routing step joins its gap to it. In the
router's session the net has only its gap pins and a port on the kept segment on M2 to M4
nearest to them, and every other kept shape is an obstruction. The merged wire must join
every pin, and it is checked for DRC like every routed net. If a marker that no patch
repairs names a gap net, its gap is given up and the step runs again with the net routed
whole. The 72 nm margin is unchanged, and nets without wire above M4 are refused as before.

We ran ``make eco THREADS=4`` on a copy of the release 1.4 flow database. The flow stages were
not rebuilt. The patch trimmed 7 nets, gave ``net1392``, ``net1594`` and ``net2351`` a gap,
and routed 40 nets again whole. In the first routing run the check found a Min Area marker
where the cut had left a VIA34 with only its M3 enclosure, at the far end of the kept M4 of
``net1392``:

::

    {Min Area} M3 {84528 106747 84546 106781} net1392
    metal_route: released the gaps of net1392, to be routed again whole

The second run routed 43 nets clean. The check patched 24 corner-spacing markers and found
none in its second pass, and the 66,891 held nets compared equal. The ECO took 1,970 s over
both runs. ``signoff run signoff/rxfft_eco.toml --only frozen,goals`` found no cell added,
removed, resized or moved (``eco_nets_rerouted`` 50, as before):

::

    OPEN  frozen       10 of 13 items passed, 97 s
            fail layer/M1: 47 changes: _40603_ (VIA12 gone from 66.285 91.107), ...
            fail layer/V4: 1 changes: net1392 (VIA45 gone from 80.94 106.764)
            fail layer/M5: 1 changes: net1392 (VIA45 gone from 80.94 106.764)

===========  ============================  ==========================
net          release 1.4 build             this trial
===========  ============================  ==========================
_42140_      trimmed, VIA45 gone           trimmed, VIA45 kept
net1392      routed whole, VIA45 gone      gap given up, VIA45 gone
net1594      routed whole, VIA45 gone      gap routed, VIA45 kept
net2351      routed whole, VIA45 gone      gap routed, VIA45 kept
V4, M5       4 changes                     1 change
M1           48 changes                    47 changes
setup, hold  +12.1 ps, +5.2 ps             +12.6 ps, +5.2 ps
===========  ============================  ==========================

Not done: the cut still leaves a via whose lower enclosure stands alone, as on ``net1392``.
Removing such a via along with the path below it should keep that VIA45 too, but it was
not tried. Only frozen and goals were run, so sign-off's drc, lvs, antenna, equiv and
timing checks were not run on this result. The summary report still lists ``net1392``
among the trimmed nets with its gap, although it was routed whole in the second run.
