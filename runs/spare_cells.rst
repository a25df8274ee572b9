Spare cells
===========

Release 1.3 puts groups of spare cells into revision A's base (*rxfft floorplan*, section
*Spare cells*). This record covers the runs that decided the plan's figures and what the
spares cost against release 1.2.

Placement of the groups
-----------------------

The group placement was tried in scratch sessions on release 1.2's global placement
(``build/flow/3_gpl.odb`` of the release 1.2 build, whose netlist and settings equal the
current ones up to the spares), followed by detailed placement, with the distance measured
from each register to the farthest cell of its nearest complete group:

=========  ======  =======  ==========  ==========================  =========  ============
distance   margin  lattice  density     cover (before, after        groups     farthest
                                        legalization)                          register
=========  ======  =======  ==========  ==========================  =========  ============
18 um      2 um    60       7           8, none                     75         21.9 um, 155 over 18 um
21 um      5 um    60       7           8, none                     75         21.9 um, 2 over 21 um
21 um      6 um    63       5           13, none                    81         21.9 um, 2 over 21 um
21 um      5 um    60       7           8, 2                        77         19.1 um
=========  ======  =======  ==========  ==========================  =========  ============

The first row is the plan as it stood at commit 5c22fca. The two registers that stayed out
of reach with any margin are ``u_engine.table_value[3]`` and ``u_engine.table_value[9]``,
which stand in the pin channels between the twiddle tables. The group search kept clear of
the channels' soft blockages, so their nearest groups landed 16 to 20 um away. The last row
is the flow of commit 4af9a7e, which measures again after detailed placement and puts a
group at each register still out of reach, in the channel if need be. A density threshold
of 150 registers a lattice point gave 101 groups (2.7% of cell area), and 300 gives 75 on the
lattice, which is the setting kept. The same flow at four threads from the synthesized
netlist (``build/t13b``) reported 75 groups from global placement and 2 more after
legalization.

Trial to global route
---------------------

A trial of the flow of commit 5c22fca (distance 18 um, 75 groups, no cover after
legalization) ran from release 1.2's synthesized netlist at eight threads in ``build/flow``.
Release 1.2's figures are from its release build.

=============================  =====================  =====================
figure                         release 1.2            trial with spares
=============================  =====================  =====================
cell area after placement      16,894 um2, 42%        17,084 um2, 43%
setup after placement          +28.3 ps               +28.3 ps
tree, before repair            -112.3 ps, -256.2 ps   -92.0 ps, -140.5 ps
tree, repaired                 +2.7 ps                +4.0 ps
hold cells after the tree      421                    452
port leaves, global routes     -13.3 ps, -30.6 ps     -13.3 ps, -110.3 ps
global route, first            -15.0 ps, -29.0 ps     -10.6 ps, -112.7 ps
global route, repaired         +10.4 ps               +10.6 ps
hold cells after global route  1,241                  798
overflow                       0                      0
global route wire              582,114 um             586,131 um
M2, M3, M4 usage               40.65, 32.84, 27.73%   40.72, 32.81, 28.07%
M5, M6, M7 usage               12.99, 14.54, 1.99%    13.32, 14.68, 2.06%
flops on chains                8,249                  8,399
shifts inside a leaf, across   7,876, 357             8,018, 365
=============================  =====================  =====================

The spares cost 190 um2 of placed area and about 0.7% of global route wire, and the lower
layers are no more crowded than before. Hold cells fell, but the hold repair's count moves by
hundreds between runs of the same flow (650 to 1,259 in release 1.2's trials), so the fall is
not a figure of the spares. The chains took the 150 spare flops (chains 0 to 3 at 555
flops, 4 to 14 at 554, and 15 at 85).

``make spare-check`` on the trial's tree-stage and final databases passed names, complete
groups, ties, scan enable and chains, and failed two items. Two registers in the twiddle
tables' pin channels were 21.4 and 21.9 um from their groups, which the cover after
legalization of commit 4af9a7e addresses. 14 of the 150 spare flops sat behind another gate
than the register now nearest to them (one on the ungated ``clk`` beside an ``apb_pclk``
register), since their clock was chosen at the group's centre before legalization moved
them. The placement stage now chooses each spare flop's clock again after legalization. On
the same flow from the synthesized netlist at four threads (``build/t13b``, commit 5d73c2b),
14 flops moved, and ``make spare-check`` on the placed database passed every item but the
chains, which the tree stage stitches again for the two groups added after legalization:

::

    PASS groups complete (77 of 77)
    PASS register cover within 21.00 um (8249 registers)
    PASS spare flop clocks (154 flops)
    NOTE spare area 192.0 um2, 2.08% of 9210.0 um2 of standard cells without fill, tap, decap cells and macros
    NOTE largest register-to-group distance 19.12 um at u_desc_queue.entry\[6\]\[24\]$_DFFE_PP_, limit 21.00 um
    NOTE groups by region: u_apb 4, u_buffer 9, u_desc_queue 13, u_engine 28, u_ramp 14, u_window 9

``make spare-check-mutant`` on the trial's final database failed each broken copy for its
own reason: with group g000 removed, 63 registers lost their cover; a flop moved to a leaf of
another gate failed the clock item; a flop with its scan input cut, and a chain list without a
flop, failed the chain item.

Sign-off's equivalence and structure checks ran on the trial's final database with its 150
spare flops and 1,425 combinational spares and ties (``signoff run signoff/rxfft.toml --only
equiv,structure``, at commit 495318c): both passed, equiv with 6 of 6 items and structure with
7 of 7. The release 1.3 build below is the first full sign-off run on a database with spares.

Release 1.3 build
-----------------

The plan of commit 5d73c2b (77 groups, 21 um, spare flops on the nearest register's clock)
ran through the whole flow in the release 1.3 build (``runs/release_1_3.rst``). Against
release 1.2's build:

===============================  ==================  ==================
figure                           release 1.2         release 1.3
===============================  ==================  ==================
placement, setup (ideal clocks)  +28.3 ps            -183.0 ps
global route, repaired           +10.4 ps            +10.8 ps
hold cells, tree / GR / final    421 / 1,241 / 1,259 459 / 844 / 862
post-route repair, setup         +30.2 ps            +10.4 ps
sign-off setup at SS             +31.3 ps            +11.2 ps
sign-off port skew               38.1 ps             49.4 ps
cell area (sign-off)             9,225 um2           9,391.8 um2
power / clock power              71.18 / 3.51 mW     71.34 / 3.58 mW
wire length                      464,342 um (flow)   467,821 um
===============================  ==================  ==================

``make spare-check`` passed on the final database: 77 complete groups, 1,617 cells, 192 um2
(2.04% of 9,391.8 um2), every one of 8,249 registers within 21 um of a complete group (the
farthest 19.12 um, ``u_desc_queue.entry[6][24]``), and all 154 spare flops on their leaves
and chains; ``make spare-check-mutant`` passed. The spares cost about 0.16 mW in all and
0.07 mW of clock power, by the difference between the two builds, which differ in more than
the spares. The placement figure and the setup at sign-off have not been traced to the
spares; the port skew and clock slew that fail sign-off are in ``signoff/pending``.
