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

======================  =========  ===========  ========  ========
stage                   setup WNS  setup TNS    hold WNS  overflow
======================  =========  ===========  ========  ========
tree, before repair     -189.8 ps  -1,115.9 ps  n/a       n/a
tree, repaired          +1.8 ps    0            +4.6 ps   n/a
global route, first     -101.0 ps  -3,464.9 ps  n/a       0
global route, repaired  +1.7 ps    0            +5.0 ps   0
======================  =========  ===========  ========  ========

After the tree the worst paths end on clock gate enables. The tree puts the gates near the root, about 120 ps after the clock pin, and the registers behind them about 440 to 500 ps after it, so a gate's enable loses most of that difference. The worst before repair ran from ``u_buffer.state_b[1]`` to the ramp's gate. Repair met them by sizing and 37 Vt swaps.

Hold repair at FF inserted 4,603 buffers after the tree and 442 more after global route. The tree stage's report of skew counts the clock gates' clock pins as targets, so its figure (295.6 ps for hold) is not the skew at the registers:

::

    Clock clk
      440.9 source latency u_apb.table_request$_SDFF_PN0_/CLK ^
     -135.3 target latency u_window.u_clock_gate.u_icg/CLK ^

The registers' insertion delay is about 440 to 500 ps at SS. The root's branch to the ungated registers carries a chain of 15 ``BUFx12f`` delay buffers (about 280 ps) that the tree builder added to balance it against the gated branches.

After the tree the block holds 70,966 cells without taps, of them 1,228 clock buffers, 4,603 hold buffers and 123 SLVT cells. Global routing used 40% of M2 and 36% of M3, with no overflow on any layer (599,494 um of wire).

These runs left the SRAM clock pins on the tree builder's macro branches, so the lead of review item R6 was not sized there.

SRAM clock pins on the register tree
------------------------------------

The stage now takes the 14 SRAM clock pins off before the tree and joins each one to the register tree afterwards through a lead buffer (``flow/sram_clock.tcl``). The lead is measured at FF as the early clock arrival at the registers that launch the macro's inputs minus that at the macro's clock pin, worst over its input pins. The runs below started from the placed database rebuilt at commit d61d6e4 and used the stage scripts on the way to commit 3606462, at four or eight threads (the trees were identical at both counts).

First, every level of each macro's own gate branch was tried as the tap, at the net nearest the macro. The gate output gave the most lead for all 14 macros, since the wire from a deeper tap costs more than the levels it skips. The search was dropped and the gate output is the tap.

==============================  ==============  ============  ============  ====  ===========  =============  =========
variant                         banks A         banks B       twiddles      sine  window       hold buffers   route WNS
==============================  ==============  ============  ============  ====  ===========  =============  =========
macro branches (previous tree)  -28 to +0.6                                                    4,603 + 442    +1.7 ps
BUFx4 at the macro, ICGx1       -2.6 to -0.4    25.2 to 37.5  40.5 to 44.9  51.7  21.9, 25.8   2,988 + 826    -71.4 ps
BUFx12f beside the gate         -39.9 to -12.0  6.6 to 48.7   37.9 to 52.3  56.8  -14.6, -0.4  3,923 + 146    +0.4 ps
BUFx4 at the macro, ICGx5       0.8 to 2.7      29.1 to 40.0  43.1 to 46.4  53.5  25.3, 29.1   2,569 + 1,445  +2.2 ps
==============================  ==============  ============  ============  ====  ===========  =============  =========

Leads are in ps at FF, and the plan asks for at least 45 ps. Hold buffers are those of the tree stage plus those of global route, and the route WNS is setup at SS after the global route stage's repair. The figure for the previous tree is from ``scripts/clock_targets.tcl``, which takes the earliest launch register at the mean of early and late arrival, so it reads a few ps apart from the stage's own figure.

With a BUFx4 at the macro and the gate left at ICGx1, the window's gate drove the wires to both window macros. Its output then had 370.9 ps of slew and 177.8 ps of delay at SS:

::

     3   23.8  370.9  177.8  337.2 ^ u_window.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    ...
                            -71.5   slack (VIOLATED)   m_axis_tready to u_desc_queue.receive_count[2]

The stage therefore upsizes every gate that feeds a lead buffer to ICGx5. That variant is the one committed (3606462).

The lead is still short of 45 ps for 11 of the 14 macros. The banks' inputs come from registers hung directly below the same gate, one or two levels down, so even the gate output reaches the bank later than those registers once the wire to the bank is counted. Bank A0 also reads a ramp register (``u_ramp.stall``) through logic, against the plan's rule that each macro input comes from one register. Hold at the macro inputs is met by hold buffers instead. A lead of 45 ps needs either a gate placed beside its banks or a gate of its own for each bank group, which changes the clock structure and is left for the next pass. R6 stays open.
