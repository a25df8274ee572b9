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
where new wires meet held ones. The step repairs corner spacing only, so an end-of-line
keep-out on M2 fails it. No revision B exists yet. There is no timing of it, no layer
comparison and no sign-off run with ``[frozen]``, and the three attempts at holding M5 to M7
that the plan asks for have not been made. On its own test databases (20 changed nets each)
the step routed clean with every held net's wiring unchanged. Each new V1 via still puts a
few nm of M1 landing beyond the cell pin, so an exact ``[frozen]`` comparison of M1 may fail
for that alone. That has not been run.
