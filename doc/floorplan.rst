rxfft floorplan
===============

``rxfft`` is one flat block with its SRAM macros on the edges of a rectilinear die. The die
is about 1.6:1, long side east-west, with the northeast fifth notched out for the ranging
correlator. Samples and descriptors enter on the west edge, the output leaves on the east
edge below the notch, and registers, test, clock and reset come from the south. The
floorplan script (``flow/floorplan.tcl``) finds every macro and port by name and derives
each position below from the LEF sizes and the halo, so the figures here follow the
synthesized netlist. Those quoted are for the netlist of commit 7787022 with ``NUM_CMUL`` = 2
(``runs/placement.rst``).

Outline
-------

The core is sized so that cells and macros fill 52% of the notched core. Flops are counted
at the size of the scan flops that replace them after the floorplan. With ``A`` the cell
area, ``M`` the macro area, ``u`` = 0.52, aspect ``r`` = 1.6 and a notch of 0.4 of the
width by 0.5 of the height, the core's bounding box has height
``H = sqrt((A + M) / (u * r * (1 - 0.4 * 0.5)))`` and width ``r * H``.

Heights are rounded to 2.16 um, which is eight rows and 45 M4 tracks, and widths to
0.432 um, which is eight sites and nine M5 tracks. Every edge of the outline and every
macro edge derived from it then lies on rows and on the macros' M4 pin tracks. The die is
the core grown by a margin of 2.16 um on every side, the notch included.

=============================  ====================
figure                         value
=============================  ====================
cell area with scan flops      8,996 um2
macro area (14 macros)         7,735 um2
core bounding box              253.584 x 157.680 um
notch                          101.520 x 79.920 um
notched core area              31,872 um2
starting utilization           52.5%
die bounding box               257.904 x 162.000 um
=============================  ====================

``initialize_floorplan`` takes the outline as a six-point polygon for both die and core,
and rows, taps, the power grid and the pins all follow the polygon. Global placement spreads
cells over the core's bounding box, so a hard placement blockage also covers the notch.

Regions
-------

Each region follows from the macro sizes. The 256x64 banks are 16.72 x 42 um, the
128x64 head RAM 16.72 x 21.6 um and the 256x32 tables 8.36 x 42 um. Each macro has a 2 um
halo, so a 42 um macro takes 46 um of height except where it stands on the core's edge.

=================  ==============================================================================
region             contents and rule
=================  ==============================================================================
south of notch     Buffer B. Banks b0 to b3 fill the 101.5 um under the notch, tops on the notch
                   edge, as two face-to-face pairs (b0 mirrored facing b1, b2 mirrored facing b3).
                   The pin channels open to the south, into the 35.8 um strip below.
north edge         Buffer A. Banks a0 to a3 mirror buffer B along the north edge, the east bank
                   flush with the notch, channels open to the south into the engine.
west edge          Window. The rc table and the head RAM stand on the west edge, mirrored with
                   their pins east, stacked about the core's middle height.
south edge         Twiddle tables in the middle of the engine's south edge, pins toward the
                   middle, and the sine table just west of the notch line, mirrored with its
                   pins east toward the ramp.
southeast          Ramp and output skid below buffer B, next to the output pins.
southwest          APB registers, crossings and test logic, next to their pins.
inner corner       Engine, between the buffers, the window and the south tables.
=================  ==============================================================================

The pin channel width comes from buffer B, since it must fit under the notch. With the
notch width ``w``, four banks and three halos (one toward the engine, two between the pair
backs), each of the two channels is ``(w - 3 * 2 - 4 * 16.72) / 2``, which is 14.31 um. The
same channel is used in buffer A and between facing tables. The west column is what buffer
A leaves of the north edge, 50.5 um, and holds the window and the descriptor queue.

Macros are placed in orientations N or MY only, so that their M4 pins stay on the M4 track
grid. Their y positions are multiples of 0.048 um for the same reason.

Keep-outs
---------

- Rows are cut 2 um around every macro, and tap and end cap cells are inserted after the
  cut. No cell can be legalized into a halo.
- Soft placement blockages cover the pin channels: two in each buffer and one between each
  pair of neighbouring twiddle tables. Global placement leaves them free for the macros'
  escape routing, and repair buffers can still be legalized into them.
- A hard placement blockage covers the notch.

Pins
----

Pins lie on the tracks of their layer, spread evenly over their stretch of edge, in bit
order from south to north or from west to east. A stretch ends 1 um short of a corner or
of a macro halo, since a macro on the edge blocks M1 to M4 behind the pins.

===========  ======================================================  =====  =====  ===================================
group        ports                                                   edge   layer  stretch
===========  ======================================================  =====  =====  ===================================
samples      ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``,  west   M4     core bottom to the rc table
             ``s_axis_tready``
descriptors  ``desc_data``, ``desc_valid``, ``desc_ready``           west   M4     head RAM to the core top
output       ``m_axis_*``, ``m_axis_tready``                         east   M4     core bottom to buffer B
registers    ``apb_*``                                               south  M5     west column, west part
test         ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``   south  M5     west column, after the registers
clock        ``clk``, ``rst_n``                                      south  M5     between the twiddle and sine tables
===========  ======================================================  =====  =====  ===================================

Power grid
----------

The block has one supply pair, VDD and VSS. The grid is fed from its M7 straps, which are
the block's supply pins.

======  =========  ========  =====================================================
layer   width      pitch     role
======  =========  ========  =====================================================
M1, M2  0.018 um   0.54 um   followpins on every row boundary
M5      0.12 um    5.4 um    vertical mesh over cells and macros
M6      0.288 um   5.4 um    horizontal mesh over cells and macros
M7      0.544 um   21.6 um   straps and block supply pins
======  =========  ========  =====================================================

The M2 rails connect straight to M5, and M5 connects to the macros' M4 supply stripes
wherever it crosses them. The M6 to M7 vias are given a cut pitch of 0.08 um, since the
default arrays place V6 cuts 34 nm apart where 45 nm are needed. Signals are routed on M2 to
M7, the clock on M4 to M7.

The worst lateral path to a via is half the M5 pitch along a row rail. At about 3 uW/um2
a 5.4 um rail segment carries some 6 uA, which drops well under 1 mV over 2.7 um of M2, far
inside the 2.5% (17.5 mV at 0.7 V) allowed per rail. The sign-off run measures the drop.

Scan chains
-----------

The flops are swapped to SDFH after the floorplan, except the asynchronous-reset flops of
``reset_sync``, which stay as they are. After global placement they are ordered along a
serpentine over 10 um bands and cut into 16 chains: chains 0 to 14 hold every flop on
``clk`` (gated clocks included) and differ in length by one at most, chain 15 holds the
``apb_pclk`` flops. A chain that would end on a synchronizer's first stage ends one flop
earlier instead. Each chain's output is buffered to its ``scan_out`` port. SDFH has only an
inverted output, so every chain inverts at each flop, which the scan simulation must allow
for. The order of each chain is written to ``build/flow/scan_chains.txt``.

Checks
------

``scripts/check_targets.tcl`` holds the placed design and ``flow/settings.mk`` to this
plan: the notched outline, the starting utilization (within 1.5 points of 52%) and its
growth in placement (at most 8 points), orientations, halos, soft blockages over every pin
channel, macro regions, pin edges and layers, chain count, clocks and balance, routing layers
against the limits, and the SLVT share. ``scripts/check_flow.tcl`` fails on a constraint
that matches nothing, an unconstrained endpoint, an illegal macro or an unconnected supply.
Both run in ``make ci-flow``.
