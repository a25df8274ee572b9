Ramp loop slack
===============

The ramp's loop is its bin counter, phase accumulator and segment state, 103 registers in the netlist. We time it at the trial netlist for both versions of ``phase_ramp`` with ``make loop-slack``. Both netlists come from ``flow/synth.tcl`` with ``NUM_CMUL`` = 2 and differ only in the ramp file (``tests/reference/phase_ramp.v`` for the first version). ``scripts/loop_slack.tcl`` reads each netlist in OpenSTA with the SS libraries and the functional SDC (uncertainty and 5% derates in, ideal clocks, no wires) and reports the worst setup path that ends on a loop register, and the worst from ``m_axis_tready`` into the loop.

Figures of commit 7787022
-------------------------

=================================  ==============================  ==============================
figure (trial netlist)             first version                   restructured
=================================  ==============================  ==============================
worst loop slack                   +185.9 ps                       +373.4 ps
worst loop path                    ``m_axis_tready`` to            ``current_end[7]`` to
                                   ``in_symbol``                   ``plan_step``
``m_axis_tready`` into the loop    +185.9 ps                       no path
=================================  ==============================  ==============================

In the first version the ready pin reaches every loop register through the stall, and its worst path into the loop arrives at 660 ps, of which 400 ps is the port's input delay. In the restructured loop the pin reaches only the output register, the skid select, the stall flop and the commit flops of the pop and the unload end, and the worst loop path arrives at 472.5 ps.

Earlier figures
---------------

The first measurement was taken with an earlier version of the synthesis script, which mapped with ABC's default area script. There the first version missed by 78.5 ps (``delta[0]`` to ``phase[19]``, with the stall select and the reload select in front of a 20-bit ripple adder, 922 ps of arrival) and the restructured loop met with +56.0 ps (785 ps). The present script maps for delay at the clock period, which shortens the adder in both versions. The restructuring still removes the pin from the loop, which is what keeps the loop's slack from following the east pins and the output stall's fanout after placement.

Reserved bit
------------

The same script follows descriptor bit 63 from ``desc_data[63]`` forward through gates and registers and fails unless it reaches ``u_ramp.next_reserved``:

::

    RESERVED BIT reaches u_ramp.next_reserved$_DFFE_PP_ through 24 levels of cells

On a netlist synthesized from a copy of the ramp that loads ``next_reserved`` with 0 instead of the bit, the port has no load left and the check fails:

::

    RESERVED BIT FAIL: desc_data[63] does not reach u_ramp.next_reserved* (0 cells searched)

Not in these figures: wires, the clock tree and the placement of the ramp against the east pins. The loop's slack at sign-off is to be taken from the routed database by the same script.
