Clock tree and global route
===========================

The placed database of commit 7787022 was taken through the stage scripts of commit 853f560 with ``make cts`` and ``make global_route`` (eight threads). Both stages load the SS and FF libraries as two corners, with the SRAMs' typical view in both, so setup is repaired at SS and hold at FF with the 10 ps uncertainty and a 5 ps margin. Clock wires are estimated from M5.

First tree: port budgets on ideal clocks
----------------------------------------

The first run kept the constraints read before the tree. The port delays were then still taken against an ideal clock, while the registers' clock arrived about 500 ps late, so every output port missed:

::

    502.7 ^ u_desc_queue.input_data[55]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    720.9   data arrival time
   -400.0  461.8   output external delay
   -259.1   slack (VIOLATED)

    4_cts: WNS -259.1 ps, TNS -14431.6 ps

The constraints' port budgets follow the mean register arrival only once ``::clock_tree_built`` is set. The stage now sets it after the tree and reads the constraints again before any repair.

Second tree
-----------

=====================  ============  ============  ===========  ============
stage                  setup WNS     setup TNS     hold WNS     overflow
=====================  ============  ============  ===========  ============
tree, before repair    -189.8 ps     -1,115.9 ps   n/a          n/a
tree, repaired         +1.8 ps       0             +4.6 ps      n/a
global route, first    -101.0 ps     -3,464.9 ps   n/a          0
global route, repaired +1.7 ps       0             +5.0 ps      0
=====================  ============  ============  ===========  ============

After the tree the worst paths end on clock gate enables. The tree puts the gates near the root, about 120 ps after the clock pin, and the registers behind them about 440 to 500 ps after it, so a gate's enable loses most of that difference. The worst before repair ran from ``u_buffer.state_b[1]`` to the ramp's gate. Repair met them by sizing and 37 Vt swaps.

Hold repair at FF inserted 4,603 buffers after the tree and 442 more after global route. The tree stage's report of skew counts the clock gates' clock pins as targets, so its figure (295.6 ps for hold) is not the skew at the registers:

::

    Clock clk
      440.9 source latency u_apb.table_request$_SDFF_PN0_/CLK ^
     -135.3 target latency u_window.u_clock_gate.u_icg/CLK ^

The registers' insertion delay is about 440 to 500 ps at SS. The root's branch to the ungated registers carries a chain of 15 ``BUFx12f`` delay buffers (about 280 ps) that the tree builder added to balance it against the gated branches.

After the tree the block holds 70,966 cells without taps, of them 1,228 clock buffers, 4,603 hold buffers and 123 SLVT cells. Global routing used 40% of M2 and 36% of M3, with no overflow on any layer (599,494 um of wire).

Not done in these runs: the SRAM clock pins still hang on the tree builder's macro branches, so the lead of review item R6 is not sized, and no script of our own has measured skew at the registers or hold at the macro pins. The hold buffer count suggests that the macro and gate branches differ from the registers by much more than the uncertainty, which a tree with the SRAMs on the register branches should reduce.
