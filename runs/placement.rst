Trial placement
===============

The full netlist with ``NUM_CMUL`` = 2 was taken through synthesis, floorplan, power grid, scan swap, global placement with chain stitching, and detailed placement with timing repair (``make place THREADS=8``). Timing is at SS with scan flops and clock gates in, the 27 ps setup uncertainty, 5% derates (10% on the SRAMs' typical view) and ideal clocks. The record of commit 7787022 supersedes a first placement of the same flow, whose netlist had 13 macros.

First placement: 13 macros
--------------------------

The floorplan report listed only two tables on the engine's south edge. With two multipliers the engine read twiddle tables 1 and 2 only, so Yosys removed ``u_twiddle3`` and its lookup pipeline as unloaded logic. The run placed with a WNS of +6.4 ps, but it was not the design of the plan. The engine now takes leg m of both butterflies from table m (``runs/sizing.rst``), so each table is read in two of the three cycles of a slot and all 14 macros remain.

Placement of commit 7787022
---------------------------

::

    cell area with scan        8995.6 um2
    macro area                 7734.7 um2
    core bounding box         253.584 x 157.680 um
    notch                     101.520 x 79.920 um
    core area                 31871.6 um2
    utilization                  52.5 %

    utilization: core 31871.6 um2, floorplan 52.9%, placed 52.5%
    scan chains: 545 545 544 544 544 544 544 544 544 544 544 544 544 544 544 83
    SLVT: 0 of 68868 cells, 0.0%

=====================  ============  ============  ========
stage                  WNS           TNS           time
=====================  ============  ============  ========
synthesis              n/a           n/a           153 s
global placement       -111.6 ps     -1,107.4 ps   574 s
detailed placement     +16.2 ps      0             59 s
=====================  ============  ============  ========

The repair after global placement inserted 303 port buffers and 55 slew buffers and found no setup violation left. The worst path runs from ``u_engine.u_agu.radix2`` through a chain of five buffers (about 520 ps) that carries it to every lane of the butterfly and the crossbar, and ends at a crossbar output register:

::

    0.0    0.0 ^ u_engine.u_agu.radix2$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   71.3   71.3 v u_engine.u_agu.radix2$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
   66.7  153.0 ^ place1691/Y (BUFx3_ASAP7_75t_L)
  112.0  265.0 ^ place1688/Y (BUFx5_ASAP7_75t_L)
  ...
  119.1  607.7 ^ place1684/Y (BUFx5_ASAP7_75t_L)
   41.9  821.5 v u_engine.u_xbar.g2808_/Y (OA211x2_ASAP7_75t_L)
         16.2   slack (MET)

A copy of ``radix2`` for each bank position would take most of that buffer chain off the path. It is the first change to make if the clock tree or routing takes the slack away.

The picture (``doc/placement.png``, made by ``make image``) shows the placement density over the notched core: buffer A along the north edge, buffer B under the notch, the window's two macros on the west edge and the three twiddle tables and the sine table on the south edge. The notch is empty and the cells spread evenly between 50% and 70% density.

Not run here: clock tree, routing, extraction and the FF corner. All figures rest on the SRAMs' typical-only views and are estimates to that extent.
