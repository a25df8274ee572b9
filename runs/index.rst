Runs
====

One row for each run that decided something. Timing is setup at SS with ideal clocks until the clock tree is built. Hold, overflow and DRC are given once the stage that measures them has run.

=======  ============  ==================  =========  ============  =========  ========  ===  =========  ===================================
commit   record        stage reached       WNS        TNS           hold       overflow  DRC  cell area  result
=======  ============  ==================  =========  ============  =========  ========  ===  =========  ===================================
762c611  sizing        synthesis           n/a        n/a           n/a        n/a       n/a  n/a        63,865 cells with NUM_CMUL = 2
89d2982  placement     detailed placement  +6.4 ps    0             n/a        n/a       n/a  8,891 um2  13 macros, third table removed
7787022  placement     detailed placement  +16.2 ps   0             n/a        n/a       n/a  8,996 um2  14 macros, 52.5% over the notch
7787022  ramp_loop     synthesis           +373.4 ps  n/a           n/a        n/a       n/a  n/a        loop only, first version +185.9
853f560  clock_tree    clock tree          -259.1 ps  -14,431.6 ps  n/a        n/a       n/a  n/a        port budgets still on ideal clocks
853f560  clock_tree    clock tree          +1.8 ps    0             +4.6 ps    n/a       n/a  n/a        4,603 hold buffers
853f560  clock_tree    global route        +1.7 ps    0             +5.0 ps    0         n/a  n/a        442 more hold buffers
variant  clock_tree    global route        -71.4 ps   -428.3 ps     +5.0 ps    0         n/a  n/a        SRAM leads from gates at ICGx1
variant  clock_tree    global route        +0.4 ps    0             n/a        0         n/a  n/a        lead buffers beside the gates
variant  clock_tree    global route        +2.2 ps    0             n/a        0         n/a  n/a        gates upsized to ICGx5, kept
variant  signoff_pass  sign-off, trial     n/a        n/a           -250.1 ps  0         n/a  n/a        supply pins open, 8,673 slew misses
6f2093d  signoff_pass  sign-off            -8.8 ps    -28.8 ps      -241.9 ps  0         0    9,594 um2  SIGNOFF FAIL, 24 checks passed
8cadd6c  signoff_pass  sign-off            -8.8 ps    -28.8 ps      -241.9 ps  0         0    9,594 um2  SIGNOFF OPEN, same build, 25 passed
variant  closure       clock tree          -3,265 ps  n/a           n/a        n/a       n/a  n/a        reset bypass to APB outputs, flow SDC
variant  closure       global route        -125.3 ps  -27,421.7 ps  n/a        0         n/a  n/a        bypass leg into data pins, flow SDC
variant  closure       ECO route, trial    n/a        n/a           n/a        n/a       0    n/a        5 buffers locked, 47 then 0 violations
variant  closure       ECO route, trial    n/a        n/a           n/a        n/a       n/a  n/a        extraction in session: 793,394 at 30%
90b677f  release       post-route repair   +5.7 ps    0             +4.3 ps    0         0    n/a        flow figures, 3,164 hold cells
2490689  release       sign-off A          +5.7 ps    0             +4.2 ps    0         0    9,627 um2  SIGNOFF FAIL: stale pending rows, record, port skew
2490689  eco_continue  ECO, revision B     +2.0 ps    0             +4.2 ps    0         0    n/a        20 cells added, 0 moved, 46 nets
0b7961e  release       sign-off A          +5.7 ps    0             +4.2 ps    0         0    9,627 um2  SIGNOFF OPEN, 28 passed, port skew open
0b7961e  release       sign-off B          +2.0 ps    0             +4.2 ps    0         0    9,629 um2  SIGNOFF OPEN, 28 passed, port skew open
19d9a68  closure       clock tree          +5.5 ps    0             n/a        n/a       n/a  n/a        port registers kept, 2,570 hold cells
19d9a68  closure       global route        not kept   not kept      not kept   not kept  n/a  n/a        port skew +46.2 ps SS, +52.7 ps FF
132aa67  closure       global route        +5.3 ps    0             +5.0 ps    0         n/a  n/a        15 port leaves moved, 3,408 hold cells
132aa67  release_1_1   post-route repair   +31.2 ps   0             +4.5 ps    0         0    n/a        first build, 4 slew pins over 320 ps
132aa67  release_1_1   sign-off A          +25.8 ps   0             +4.3 ps    0         0    9,651 um2  SIGNOFF FAIL: stale pending rows, slew, record
9bafd7f  release_1_1   post-route repair   +31.2 ps   0             +4.5 ps    0         0    n/a        second build, 2 drivers resized, no slew pin over
f9d1b59  release_1_1   sign-off A          +25.7 ps   0             +4.3 ps    0         0    9,651 um2  SIGNOFF PASS (--release), 29 passed
f9d1b59  release_1_1   ECO, revision B     +29.3 ps   0             n/a        0         n/a  n/a        20 cells added, 0 moved, 46 nets
acda39c  release_1_1   sign-off B          +25.5 ps   0             +3.9 ps    0         0    9,653 um2  SIGNOFF PASS (--release), 30 passed
variant  clock_power   clock tree          +3.0 ps    0             n/a        n/a       n/a  n/a        twins, chains by leaf, 646 hold cells
variant  clock_power   clock tree          +2.3 ps    0             n/a        n/a       n/a  n/a        tap buffers, skew 90.6 ps SS
variant  clock_power   clock tree          -134.8 ps  -1,884.6 ps   n/a        n/a       n/a  n/a        leaves onto a gate's output, dropped
305558d  clock_power   clock tree          +3.7 ps    0             n/a        n/a       n/a  n/a        branch and leaf balance, 413 hold cells
305558d  clock_power   global route        +1.4 ps    0             n/a        0         n/a  n/a        618 hold cells, port -38.6 ps SS
variant  clock_power   port leaves         -331.9 ps  -61,450.6 ps  n/a        n/a       n/a  n/a        branch buffers centred, dropped
variant  clock_power   port leaves         -447.7 ps  -246,015 ps   n/a        n/a       n/a  n/a        wires buffered every 60 um, dropped
eb1d7e1  clock_power   post-route repair   +23.9 ps   0             n/a        0         0    n/a        routed trial, 648 hold cells
eb1d7e1  clock_power   sign-off A, part    +20.8 ps   0             +4.0 ps    n/a       n/a  n/a        port skew 48.1 ps, power 71.12 mW
eb1d7e1  flow_signoff  sign-off A, part    +20.8 ps   0             +4.0 ps    n/a       n/a  n/a        gap is the input delay reference
f4834e7  release_1_2   global route        +10.4 ps   0             n/a        0         n/a  n/a        1,241 hold cells, port +39.5/+42.2 ps
f4834e7  release_1_2   post-route repair   +30.2 ps   0             +4.6 ps    0         0    n/a        1,259 hold cells, 123 nets again
f4834e7  release_1_2   sign-off A          +31.3 ps   0             +4.6 ps    0         0    9,225 um2  SIGNOFF PASS (--record), 28 passed
f4834e7  release_1_2   ECO, revision B     +30.8 ps   0             n/a        0         n/a  n/a        20 cells added, 0 moved, 45 nets
f4834e7  release_1_2   sign-off B          +31.3 ps   0             +4.7 ps    0         0    9,227 um2  SIGNOFF PASS (--record), 29 passed
c07c75e  release_1_2   sign-off A          +31.3 ps   0             +4.6 ps    0         0    9,225 um2  SIGNOFF PASS (--release), 29 passed
c07c75e  release_1_2   sign-off B          +31.3 ps   0             +4.7 ps    0         0    9,227 um2  SIGNOFF PASS (--release), 30 passed
5c22fca  spare_cells   global route        +10.6 ps   0             n/a        0         n/a  n/a        75 spare groups, 798 hold cells
5c22fca  spare_cells   post-route repair   +19.3 ps   0             n/a        0         n/a  n/a        trial of the first spare plan
4af9a7e  spare_cells   detailed placement  n/a        n/a           n/a        n/a       n/a  n/a        scratch on 1.2's placement: 77 groups
5d73c2b  spare_cells   detailed placement  n/a        n/a           n/a        n/a       n/a  n/a        77 groups, spare-check passed but chains
5c22fca  eco_metal     ECO patch, trial    +19.3 ps   0             n/a        n/a       n/a  n/a        23 spares, 49 nets; route stopped
a705ee7  eco_metal     ECO route, trial    n/a        n/a           n/a        n/a       33   n/a        49 nets on M2 to M4, EOL marker stops
aa0151f  eco_metal     ECO route, trial    n/a        n/a           n/a        n/a       0    n/a        same-net markers listed; M1, M5, V4 move
b85f777  eco_metal     ECO, trial          +19.3 ps   0             +5.1 ps    n/a       0    n/a        22 spares, 42 routed, 5 trimmed; M1 moves
ab14367  release_1_3   global route        +10.8 ps   0             n/a        0         n/a  n/a        844 hold cells, port +42.5/+39.2 ps
ab14367  release_1_3   post-route repair   +10.4 ps   0             n/a        0         0    n/a        862 hold cells, 94 nets again
ab14367  release_1_3   sign-off A          +11.2 ps   0             +3.4 ps    0         0    9,392 um2  SIGNOFF FAIL (--record): clocks
7186b63  release_1_3   ECO, revision B     +9.3 ps    0             +3.4 ps    n/a       0    n/a        22 spares, 46 routed, 4 trimmed
7186b63  release_1_3   sign-off B          +10.9 ps   0             +3.4 ps    0         0    9,392 um2  SIGNOFF FAIL: frozen V4/M5, clocks
4a09ab4  release_1_4   placement           -125.6 ps  -125.6 ps     n/a        n/a       n/a  n/a        scan path into a spare flop
4a09ab4  release_1_4   port leaves         -48.5 ps   -1,199.8 ps   n/a        n/a       n/a  n/a        port -51.5/+28.3 ps, 5 moves kept
4a09ab4  release_1_4   global route        +10.5 ps   0             n/a        0         n/a  n/a        511 hold cells
4a09ab4  release_1_4   post-route repair   +12.6 ps   0             +5.2 ps    0         0    n/a        535 hold cells, 111 nets again
4a09ab4  release_1_4   sign-off A          +12.6 ps   0             +5.2 ps    0         0    9,355 um2  SIGNOFF OPEN: port skew 55.9, slew 60.4
4a09ab4  release_1_4   sign-off B          +12.1 ps   0             +5.2 ps    0         0    9,355 um2  SIGNOFF OPEN: frozen M1/V4/M5, clocks
variant  release_1_4   port leaves         n/a        n/a           n/a        n/a       n/a  n/a        three taps, 20 ps: +45.6/+48.8 ps
38ca369  release_1_4   clock flavours      +12.6 ps   0             +5.2 ps    0         0    n/a        3 buffers swapped, port 39.8 ps
38ca369  release_1_4   sign-off A          +12.6 ps   0             +5.2 ps    0         0    9,355 um2  SIGNOFF PASS (--release), 28 passed
38ca369  release_1_4   sign-off B          +12.1 ps   0             +5.2 ps    0         0    9,355 um2  SIGNOFF OPEN: frozen M1/V4/M5
variant  release_1_5   clock tree          n/a        n/a           n/a        n/a       n/a  n/a        SLVT ICGx8DC twin: b0-b3 51.9-52.9 ps
variant  release_1_5   global route        +10.9 ps   0             n/a        0         n/a  n/a        enables +10.9 ps or more
variant  release_1_5   clock flavours      +18.4 ps   0             +5.3 ps    0         0    n/a        skew trim on 1.4: 106.9 to 81.1 ps SS
873c5f6  release_1_5   clock tree          +2.9 ps    0             n/a        n/a       n/a  n/a        9 leaves raised, 1 undone, 391 hold
873c5f6  release_1_5   detailed route      -21.2 ps   -21.2 ps      n/a        0         0    n/a        extracted, before the repair
873c5f6  release_1_5   clock flavours      +19.6 ps   0             +3.9 ps    0         0    n/a        port +47.1 ps at FF, build stopped
7bd11e2  release_1_5   clock flavours      +20.1 ps   0             +3.9 ps    0         0    n/a        13 swaps, port 41.6, skew 74.1/65.1
7bd11e2  release_1_5   sign-off A          +22.2 ps   0             +3.9 ps    0         0    9,359 um2  SIGNOFF PASS (--record), 27 passed
7bd11e2  release_1_5   sign-off B          +6.9 ps    0             +3.9 ps    0         0    9,359 um2  SIGNOFF FAIL: stale V4/M5 rows
cd813a9  release_1_5   sign-off B          +6.9 ps    0             +3.9 ps    0         0    9,359 um2  SIGNOFF OPEN: frozen M1, 28 passed
bb27b79  release_1_5   sign-off A          +22.2 ps   0             +3.9 ps    0         0    9,359 um2  SIGNOFF PASS (--release), 28 passed
variant  release_1_6   global route        +11.5 ps   0             n/a        0         n/a  n/a        trial on 1.5's placement: next_reserved +172.3
variant  release_1_6   clock flavours      +34.2 ps   0             n/a        0         0    n/a        same trial: skew 79.6/54.8, port 29.0 ps
2fa2f23  release_1_6   clock tree          +1.2 ps    0             n/a        n/a       n/a  n/a        8 leaves raised, 344 hold cells
2fa2f23  release_1_6   global route        +10.1 ps   0             n/a        0         n/a  n/a        408 hold cells, port 42.6/38.6 ps
2fa2f23  release_1_6   post-route repair   n/a        n/a           n/a        0         0    n/a        461 hold cells, 178 nets again
2fa2f23  release_1_6   clock flavours      +24.7 ps   0             +4.7 ps    0         0    n/a        6 swaps, port 44.3, skew 119.9/91.0
2fa2f23  release_1_6   sign-off A          +24.7 ps   0             +4.7 ps    0         0    9,346 um2  SIGNOFF PASS (--record), 27 passed
2fa2f23  release_1_6   sign-off B          +24.9 ps   0             +4.7 ps    0         0    9,346 um2  SIGNOFF FAIL: routing M2 area, frozen
8593cdb  release_1_7   sign-off A          +14.5 ps   0             +5.0 ps    0         0    9,349 um2  SIGNOFF PASS, 28 passed
8593cdb  release_1_7   sign-off B          +14.5 ps   0             +5.1 ps    0         0    9,349 um2  SIGNOFF FAIL: parasitics, record
9a0a21b  release_1_7   sign-off B, trial   +14.5 ps   0             +5.1 ps    0         0    9,349 um2  FAIL: record only, release 1.6's
9a0a21b  release_1_7   global route        +10.1 ps   0             +5.1 ps    0         n/a  n/a        473 hold cells, port 42.2/34.9 ps
9a0a21b  release_1_7   clock flavours      +14.5 ps   0             +5.0 ps    0         0    n/a        8 swaps, port 42.2, skew 87.7/71.0
9a0a21b  release_1_7   sign-off A          +14.5 ps   0             +5.0 ps    0         0    9,349 um2  SIGNOFF PASS (--record), 27 passed
9a0a21b  release_1_7   sign-off B          +14.5 ps   0             +5.1 ps    0         0    9,349 um2  SIGNOFF OPEN (--record), M1 only
8e0a77b  release_1_8   post-route repair   +25.3 ps   0             +4.6 ps    0         0    n/a        trial on 1.7's route, 111 nets again
8e0a77b  release_1_8   clock flavours      +40.9 ps   0             +5.0 ps    0         0    n/a        same trial: skew 87.8/71.4, port 41.4
aba74b1  release_1_8   post-route repair   +25.3 ps   0             +4.6 ps    0         0    n/a        515 hold cells, 111 nets again
aba74b1  release_1_8   clock flavours      +40.9 ps   0             +5.0 ps    0         0    n/a        30 swaps, port 42.0, skew 76.4/67.5
aba74b1  release_1_8   sign-off A          +41.3 ps   0             +4.8 ps    0         0    9,341 um2  SIGNOFF PASS (--record), 27 passed
aba74b1  release_1_8   sign-off B          +41.2 ps   0             +4.5 ps    0         0    9,341 um2  SIGNOFF OPEN (--record), M1 only
=======  ============  ==================  =========  ============  =========  ========  ===  =========  ===================================

RTL freeze is declared at commit d049c5c, the last change to the RTL, the SRAM models and the testbench. The first full pass (commit 6f2093d) built that RTL, and a later RTL change needs a reason from a report, a review or a failing test.

Records: ``clock_power.rst``, ``flow_signoff.rst``, ``sizing.rst``, ``clock_tree.rst``, ``signoff_pass.rst``, ``closure.rst``, ``release.rst``, ``release_1_1.rst``, ``release_1_2.rst``, ``release_1_3.rst``, ``release_1_4.rst``, ``release_1_5.rst``, ``release_1_6.rst``, ``release_1_7.rst``, ``release_1_8.rst``, ``spare_cells.rst``, ``eco_metal.rst``, ``eco_continue.rst``, ``placement.rst``, ``ramp_loop.rst``, ``ramp_lockstep.rst``, ``model_checks.rst`` and ``flow_checks.rst``. Cell area is with scan flops, before the clock tree, except on the sign-off rows, where it is sign-off's figure for the routed block. Rows marked variant ran stage scripts that were not committed as they stood: the clock_tree rows on the way to commit 3606462, whose kept variant differs from that commit only by the supply connections it added, the closure rows on the way to commits 27333ca and b9aeca7, and the clock_power rows in folders of their own from the placed database, with the scripts described in that record. The release_1_4 variant row is a port leaf stage version described in that record, run on a copy of the first build's database, and the release_1_6 variant rows are the trial of that record, whose stage scripts differ from commit 2fa2f23 by one comment. The release_1_7 trial row is revision B's ECO and sign-off at commit 9a0a21b on a copy of the 8593cdb build's revision A, whose record check compared against release 1.6's figures. The release_1_8 rows at commit 8e0a77b are a trial of that commit's two routed stages on release 1.7's ``5_route.odb``. From the clock tree on, the hold column is the worst hold or removal slack in any mode and corner that the run measured. A figure marked not kept was in the run's log, which was not copied into the record before its build folder was lost.

``signoff.csv`` holds the figures that sign-off's record check compares. It is written by ``signoff run signoff/rxfft.toml --record`` and is not edited by hand.
