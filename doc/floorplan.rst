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

Clocking
--------

``clk`` enters on the south edge between the twiddle and sine tables and ``apb_pclk``
beside the register pins. The ``apb_pclk`` tree is small (83 registers) and is left to the
tree builder. The rest of this section is about ``clk``.

Structure
~~~~~~~~~

The tree builder (``flow/cts.tcl``) makes one tree from the ``clk`` pin to every register
and to the clock pins of the six gates: buffer A, buffer B, the engine, the window, the
ramp and the descriptor queue. Each gate starts a branch of its own, and the builder
balances the branches against each other and against the ungated registers by delay
buffers ahead of the shallow branches' gates. It adds no dummy loads. The SRAM clock pins
are taken off before the tree and joined afterwards, as described below.

===============================  =========  ========  ======================================
branch                           registers  macros    buffers from the clock pin to the gate
===============================  =========  ========  ======================================
ungated (control, resets)        377        none      n/a
``u_buffer.u_clock_gate_a``      556        a0 to a3  8 (five of them balancing delay)
``u_buffer.u_clock_gate_b``      556        b0 to b3  2
``u_engine.u_clock_gate``        2,726      twiddles  4
``u_window.u_clock_gate``        1,291      head, rc  5 (after the branch balance below)
``u_ramp.u_clock_gate``          1,293      sine      2
``u_desc_queue.u_clock_gate``    1,371      none      6
===============================  =========  ========  ======================================

Leaves
~~~~~~

A leaf is a BUFx8 that drives at most 24 registers within 40 um. At TT a register's clock
pin takes 0.49 fF and the leaf wire about 0.17 fF/um, so a full leaf spread over its
whole diameter (about 200 um of wire) loads the buffer with 46 fF, which a BUFx8 drives
with 52 ps of transition at TT, under the 60 ps clock slew limit. The register density is
about 0.34 registers per um2 of free rows, so 24 registers sit within about 9 um where the
datapath is dense, and the size bound, not the diameter, decides most leaves. The tree
builder takes the diameter as a guide: ten leaves of the first trees spanned more than
40 um, up to 50 um. Smaller
leaves cost power: 16 registers within 30 um gave 531 leaves and 630 tree buffers against
360 leaves and 445 buffers, for 17% more clock power in the tree stage's estimate, and
less skew (98 against 122 ps at SS before the balance steps below).

Branch and leaf balance
~~~~~~~~~~~~~~~~~~~~~~~

The builder balances the branches on its own delay estimate, and leaves two of them off
on the flow's: the window's registers arrived 396 to 433 ps at SS, and the ramp's, which
run from the sine table to the output pins at the east edge, 358 to 443 ps, against 377
to 409 ps behind the buffers' and the engine's gates. Two steps follow the builder, each
worth about one buffer at SS:

- A gate whose registers' median arrival is more than 15 ps after the median of all
  registers takes its clock from one level higher. This moved the window's gate.
- A leaf whose registers arrive on average more than 25 ps after the mean of all registers
  is fed from one level up its branch, unless that level is a gate's output or a leaf net.
  The leaves move one at a time, latest first, and a move stays only if the leaf lands
  nearer the mean on the estimates. One level with its wire can be worth 70 ps, and each
  leaf raised onto a net slows the others already on it.

The ramp's branch does not hold this balance once routed. Its upper buffers stand beside
the sine table, at x 131 to 138 um, while most of its registers lie at x 187 to 242 um,
so its leaves hang on stems of 80 to 110 um, and the placement estimates read them 20 to
50 ps early. The port leaf stage works on the global routes. It moves each leaf that holds
a port register more than 28 ps late onto the tree net of its own branch that lands it
nearest the mean, with the new wire counted. A leaf net, one that clocks at least as many
registers as it feeds buffers, is never a tap, since a leaf hung on it would delay its
registers by a buffer against that leaf. The tree stage and the port leaf stage stop if
any leaf buffer is fed from a leaf net.

The port leaf stage judges its moves on incremental global routes, which put some leaves
15 to 25 ps from where the full global route of the next stage puts them, so its result is
only a first cut. The last stage of the flow (``flow/clock_vt.tcl``) works on the routed
and extracted database, where its arrivals and slews equal sign-off's, and changes only the
flavour of cells. The three flavours share one layout, so no wire changes.

- Data paths. While setup at SS is under the release floor (25 ps, section Spare cells,
  Distance) plus 15 ps of room for the clock swaps, the logic cell of the worst path whose
  next faster flavour leaves the best setup, with hold at FF above its floor, takes it.
  Registers and clock cells are left alone.
- Port registers. While a port register stands more than 40 ps from the mean at SS or FF,
  its leaf takes the next slower (RVT) flavour if early, or the next faster (SLVT) one if
  late, and failing that a buffer above a late leaf takes the faster one. A swap stays only
  if the port registers' total excess over 40 ps falls. Several leaves often share the
  worst deviation, so the worst alone cannot judge one swap.
- Skew. While the skew over all registers is above 80 ps at SS or 60 ps at FF, the latest
  register's leaf buffer, or a buffer above it, takes the next faster flavour, or the
  earliest register's leaf, or a buffer above it, the next slower one, first at the corner
  further over its limit. A swap stays only if the skew falls at one corner and grows at
  neither, in tenths of a picosecond as reported, and the worst port register stays within
  42.4 ps, 2 ps under sign-off's 44.4 ps, or where it was if further. Speeding a leaf moves
  the port registers' mean as well, so a bound at the port step's 40 ps would refuse nearly
  every skew swap by 0.1 ps.
- Clock pin slew. The driver of any clock pin over 59 ps at TT, against the 60 ps limit,
  takes the next faster flavour.
- Data paths again, to the release floor, since the slew swaps keep no setup floor.

Every swap of the port and skew steps must also keep setup at SS above the release floor and
hold at FF above +3 ps, or where they were if lower. The post-route repair before this stage
does not run ``repair_design``, which has no routed parasitics there and reads the routed
nets as wire loads: on the release 1.7 build it added 30 buffers for slews the extracted
wires do not have, and one of them, on bank 6's read select, cost 13.3 ps of setup at SS
(run record *Release 1.8 run*). Setup and hold repair there take the release floor as their
setup margin.

On the release 1.8 layout the post-route repair left setup at SS at +25.3 ps once routed,
with the continue room. The stage's first data path step took it to +40.9 ps with eleven
swaps, four port swaps took the worst port register from 60.3 to 41.4 ps from the mean, and
fifteen skew swaps took the skew from 91.9 to 76.4 ps at SS and from 71.4 to 67.5 ps at FF,
with the worst port register at 42.0 ps and setup and hold unchanged (run record *Release 1.8
run*). Skew meets its target at SS and misses the one at FF, where a port register of the
ramp is the earliest and a register of the ramp's rotator the latest (review C1).

SRAM clocks
~~~~~~~~~~~

The fakerams need 50 ps of hold at every corner, and each macro's inputs are launched by
registers behind the same gate as the macro (the bank request registers, the table
address registers). A macro clocked from its gate's output, even through a buffer at its
pin, is clocked about as late as those registers, so it gets almost no lead (0 to 3 ps at
FF for banks a0 to a3 in the first trials of release 1.1).

Each gate that clocks macros therefore has a twin, ``<gate>_sram``, beside its macros.
The twin has the gate's enable and test enable, so both open and close in the same cycle,
and clocks only the macros. Its clock is taken from the tree a chosen number of levels
above the original gate's clock pin, through a BUFx12f beside the tap so that the long
wire to the twin does not load that branch. Each macro clock pin (25 fF) has a BUFx6f of
its own beside it. The tap buffer, the twin (an ICGx8DC) and the lead buffers are SLVT, the
fastest flavour, since every ps on this path is lead. Where all the group's clock pins lie
on one top or bottom edge, the twin is placed one row beyond the macros' halo, midway
between the outer pins, if a row stands there. The levels grow one at a time until the
macro's lead at FF over its launch registers, other than port registers, is at least 55 ps
on the placement estimates, 10 ps above the 45 ps that the plan asks. The lead is a difference of mean
arrivals, while the hold check at a macro input takes the early launch against the late
capture with 5% derate each way, and gets back only the clock path the two share. The
floor that counts is
therefore hold at FF at every macro input, which ``make clock-targets`` checks beside the
lead, and the twin's tap never climbs past the root buffer, so that each twin shares the
root with its registers.

========  ==============  ======  ============  ==============  ==============  ==============  =============
twin      macros          levels  lead at FF    lead at SS      hold at FF      macro input     enable slack
                                                                (macro inputs)  setup at SS     (twin, gate)
========  ==============  ======  ============  ==============  ==============  ==============  =============
buffer A  a0 to a3        5       68.6 to 81.7  133.0 to 148.8  +55.8 or more   +52.6 or more   +23.8, +93.2
buffer B  b0 to b3        root    45.4 to 49.9  119.5 to 123.8  +35.5 or more   +74.4 or more   +12.0, +125.8
engine    twiddle 1 to 3  1       70.9 to 71.5  125.0 to 125.6  +49.4 or more   +375.5 or more  +16.0, +18.7
window    head, rc        2       62.1 (rc)     117.2 (rc)      +38.6 or more   +410.7 or more  +56.4, +103.5
ramp      sine            0       64.4          118.9           +61.9           +273.0          +30.3, +12.4
========  ==============  ======  ============  ==============  ==============  ==============  =============

Leads, hold and setup are in ps on the release 1.8 layout with its extracted wires
(``make clock-targets``, run record *Release 1.8 run*), and levels are those the tree stage
chose. Bank B's twin has the least lead, which rests on the routed net from the tap
buffer to the twin, 136 um between its ends, whose length the global route decides. The enable slacks are the global route stage's (``5_grt_gate_enables.rpt``), the
worst register-launched path into each gate's enable.

Buffer A's gate sits behind the delay buffers that balance its shallow branch, so its twin
climbs them. Buffer B's gate sits four levels below the root, and its twin stops at the
root buffer's output (review C2 and C4), 136 um from the twin, which stands in the channel
between b2 and b3 because the notch lies over the banks. Its write-data registers sit beside
the level-1 buffer of its branch and are clocked early, so this twin has the least lead of
all. It reached 51.1 to 52.1 ps at FF on the tree stage's estimates, short of the 55 ps aim,
and 45.5 ps or more once routed. The head RAM is launched by port registers only, which stay
at the mean arrival for port skew, so it has no lead of its own and its hold is met by hold
cells.

A lead at SS is about 1.8 times the lead at FF, since buffers slow down by about that
ratio. It is the cost on the macro input setup paths at SS, and a gain on the read paths.
The banks' inputs are the tightest, +59.1 ps at a0 at SS. The plan's 600 ps of input slack
holds for the tables of the engine and the window only.

Gate enables
~~~~~~~~~~~~

An enable is launched by a register at the full insertion delay (about 390 ps at SS) and
captured at the gate's clock pin, 150 to 255 ps after the clock pin, so each enable path
loses 130 to 250 ps of the 888.8 ps period to skew. A twin sits higher than its gate, or
level with it, so its enable loses the same or more. The worst enable paths start at the
core reset synchronizer (``u_core_reset.second``), whose output reaches every gate's
enable as the plan requires, and at ``u_apb.table_select`` and ``u_buffer.state_b``
into the gates of the engine and the ramp. The
flow reports the worst register-launched enable path of every gate, with its skew and
slack, after the tree and after its repair (``4_cts_gate_enables.rpt``). All are met after
the repair, the ramp's gate with the least margin (+2.9 ps at the tree stage, +13.2 ps on
the global routes).

Scan
~~~~

The twins take ``scan_en`` as test enable, so the macros are clocked during shift as they
are in capture, and they hold no scan flops. The chains are stitched again by leaf once
the tree is built (see Scan chains). The ECO's flop joins an existing leaf of the ramp's
branch, so the tree is unchanged by it.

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
for. Once the clock tree is built the chains are stitched again, leaf by leaf: the leaves
follow the serpentine by their centre, and inside a leaf each flop is followed by the
nearest one left. A shift inside a leaf sees no skew, and in the first tree of this
structure no such shift took a hold cell, while 1,081 of the 5,459 shifts between leaves
did. Stitched by leaf, 7,876 shifts stay inside a leaf and 357 cross. The order of each
chain is written to ``build/flow/scan_chains_cts.txt``, and the first order, from global
placement, to ``build/flow/scan_chains.txt``.

Spare cells
-----------

Revision A carries groups of spare cells in its base layers, so that a late functional change
such as the continue bit can be made in metal alone. A spare is an ordinary library cell with
its inputs tied and its outputs open. A change connects the spares it needs by new wiring on
M2 to M4, and leaves M1, M5 to M7 and every cell and fill in place. The spares serve no
function in revision A. They are there because the continue change may come after revision
A's base layers have gone to the mask shop, and a change made in metal alone then costs only
the masks from V1 to M4 instead of a full set.

We took the kinds from the changes this block is likely to need. The continue change itself
is the first case. Release 1.2 made it with 20 new cells, counted from its ECO database:

========  ======  =====================================================
cell      count   use in the continue change
========  ======  =====================================================
SDFHx1    1       ``load_phi``
NAND2x1   2       continue term of ``load_phi``, one copy in the fan-in
INVx1     4       hold and stall terms of ``load_phi``, two copies
AO33x2    1       next state of ``load_phi``
AND2x2    2       step term of ``phase``, one copy
BUFx2     4       copies in the fan-in of ``phase``
BUFx5     1       copy in the fan-in of ``phase``
BUFx6f    2       copies in the fan-in of ``phase``
OA21x2    1       copy in the fan-in of ``phase``
AO21x1    1       copy in the fan-in of ``phase``
TIEHIx1   1       ties off ``RSVD_SEEN``
========  ======  =====================================================

A change in the engine's control, the descriptor queue or the window adds a state bit or a
count, a compare, a select and an enable. Those need flops, NAND, NOR, XOR and a
multiplexer. A new descriptor field is beyond the spares. Synthesis removes the unread bits
62:60, so a field made of them needs a whole column of the queue (23 flops and about 100
gates for one bit in release 1.2), which is a base-layer change. The library has no two-input multiplexer, so AO22 with an inverter on its select
stands in for it. AO33 has no place in a group, since the next state of ``load_phi`` maps
onto one OAI22 with NAND2 and INV around it. Each group holds the following cells, all in
the flow's first Vt:

========  ==========  =======  ================================================
kind      cell        count    purpose
========  ==========  =======  ================================================
sdfh      SDFHx1      2        scan flop, the kind every register of the block uses
nand2     NAND2x1     2        general logic
nor2      NOR2x1      2        general logic
inv       INVx1       2        general logic and the multiplexer's select
xor2      XOR2x1      1        counts and compares
ao22      AO22x1      1        two-input multiplexer
aoi22     AOI22x1     1        inverted select, and-or terms
oai22     OAI22x1     1        or-and terms, the next state of ``load_phi``
ao21      AO21x1      1        copies in the fan-in of ``phase``
oa21      OA21x2      1        copies in the fan-in of ``phase``
and2      AND2x2      1        enables, the step term of ``phase``
buf       BUFx2       2        local buffering and copies of small buffers
bufs      BUFx6f      1        drives across a region, copies of strong buffers
hold      HB2xp67     1        hold repair, the flow's own hold cell
tielo     TIELOx1     1        ties every input of the group low
tiehi     TIEHIx1     1        output open, for an input that a use must hold high
========  ==========  =======  ================================================

A group has 21 cells and 2.49 um2. Spare cells take the name
``spare_gNNN_KIND_I``, which the check, the ECO and the hand-off list read back.

Distance
~~~~~~~~

A metal-only change pays for a spare's distance in wire. The tightest place is the ramp's
one-cycle loop, which had +109.8 ps at SS at sign-off in release 1.2. Its registers stand
at x 60 to 82 um and y 97 to 105 um, between the window, the queue and the engine. We keep 25 ps of that
as the setup floor of a release and 35 ps for one spare gate level (AND2x2 at SS, 40 ps input
slew, light load), which leaves 49.8 ps for the two wire legs to the spare and back. On M2 to
M4 the mean wire has 34.3 ohm and 0.176 fF per um. The leg into the spare is driven by a
gate of about 5.1 kohm (NAND2x1, rising) and the leg out by the spare, about 2.6 kohm
(AND2x2). A route on three layers in the ramp's crowded region runs about 1.5 times the
Manhattan distance ``d``, so with ``L = 1.5 d`` the two legs take
``(0.90 + 0.46) L + 0.006 L^2`` ps. That meets 49.8 ps at ``L`` = 32.1 um, or ``d`` = 21.4 um.
Every register must lie within 21 um (Manhattan) of every cell of some complete group. A
change that puts more than one spare level in the loop spends slack that the budget does not
hold, and its timing must be checked on its own (the continue change puts three levels ahead
of ``load_phi``, outside the loop, where release 1.2 had +111.2 ps). Since those spares are
tied off in revision A, the flow keeps room for that change itself: every timing stage times
the D pins of ``reload``, ``next_reserved`` and ``walking``, whose next-state nets the
change reads, with 130 ps added to the clock's setup uncertainty, the 25 ps floor and three
levels at 35 ps. On the release 1.8 build revision B's worst path into ``load_phi`` has +238.3 ps
at SS on the ECO's own extraction (run record *Release 1.8 run*).

Groups are placed on a checkerboard lattice of pitch ``d`` less 5 um for the group's own
extent and for legalization, since the diamonds of that radius about its points tile the
core. A lattice
point keeps its group when a register lies in its diamond. A point with more than 300
registers takes one more group for each further 300, at the centroids of equal parts of its
registers, so that groups follow register density. A group is put on the nearest spot where
about 8 x 3 um of rows are free of blockages. Where that move leaves a register uncovered,
the register gets a group of its own. After detailed placement the distance is measured
again to each group's farthest cell, and a register still beyond 21 um gets a group at its
own place, inside an SRAM pin channel if it stands in one, before a last legalization. On
release 1.2's global placement this gives 77 groups (60 on the lattice, 7 for density, 8 for
cover before legalization and 2 after), 1,617 cells and 192 um2, which is 2.1% of the
9,225 um2 of cell area, and the farthest register is 19.1 um from its group.

Connection
~~~~~~~~~~

The groups are made right after global placement, before the chains are stitched, and the
detailed placer legalizes them with the rest. Every input goes to the group's tie-low cell,
which sits in the group, and every output is left open. The tie-high cell's output is open
as well. (The continue change takes its constant one from a spare inverter on the tie-low
net instead: sign-off does not count a tie-high cell with an open output as a cell of
revision A, so its use would read as a cell added; see *rxfft integration notes*,
section *Spare cells*.) A spare flop is the exception:

- its clock pin joins the clock net of the register nearest to it, so that the tree builder
  takes it as a sink of the gated branch of the logic around it;
- its scan enable joins ``scan_en``, and the chains take its scan input and output in the
  serpentine and again by leaf after the tree, like any other flop;
- its data input goes to the tie.

The combinational spares, the ties and the tie nets are ``dont_touch``, so that repair
neither resizes nor buffers them. The flops are left free, because a ``dont_touch`` flop
stops the tree builder, and the step that removes unloaded buffers after the tree leaves
``dont_touch`` cells alone. When a change uses a spare, it lifts ``dont_touch`` from that
spare, which ODB requires before a pin can move, disconnects the used inputs from the tie
(lifting the tie net's flag only for that step) and connects them to the new nets. An input left unused stays on its tie, and the tie
keeps its other loads. A used spare flop keeps its clock leaf and its place in its chain, so
that neither the tree nor the chain order changes. A change must take a spare flop behind the
same clock gate as the register it stands for, and a change stops when no free spare of a kind
it needs lies within 21 um of its place. A change may take spares from several groups: the
continue change takes 24 spares, from three groups around ``u_ramp.reload``.

Hand-off list
~~~~~~~~~~~~~

``scripts/spare_list.tcl`` (``make spare-list``) writes every spare with its kind, place,
group, region and whether a change uses it, from a revision's final database.
``doc/spare_cells.csv`` is that list for the release build's revision B, and
``doc/integration.rst`` says how to use it. The region is the unit that owns most of the
registers within 21 um of the group.

Checks
------

``scripts/check_targets.tcl`` holds the placed design and ``flow/settings.mk`` to this
plan: the notched outline, the starting utilization (within 1.5 points of 52%) and its
growth in placement (at most 8 points), orientations, halos, soft blockages over every pin
channel, macro regions, pin edges and layers, chain count, clocks and balance, routing layers
against the limits, and the SLVT share. ``scripts/check_flow.tcl`` fails on a constraint
that matches nothing, an unconstrained endpoint, an illegal macro or an unconnected supply.
Both run in ``make ci-flow``.
