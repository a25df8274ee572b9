Revision B: the continue bit as an ECO
======================================

Revision B makes descriptor bit 63 the continue bit (``doc/spec.rst``, section Revision B). Its RTL and test changes are ``eco/continue.patch``, and ``make eco`` applies them to the routed and repaired database of revision A with ``eco/revision_b.tcl``. The script reads revision A's ``6_final.odb``, times it on its own extracted wires, edits the netlist with ``continue_patch`` (``eco/continue.tcl``), legalizes the new cells with every other cell locked, removes the wires of the nets that the edit touched and routes those again. The procedures that do the last three steps are those of the post-route repair (``flow/eco.tcl``). The run below is the ECO step of the release run (``runs/release.rst``, ``make signoff`` at commit 2490689).

The edit
--------

The RTL gives the phase reload a register of its own, ``load_phi``. In revision A's netlist the reload select and ``plan_start`` are one merged flop, ``u_ramp.reload``. The script adds ``load_phi`` on the clock leaf net of ``u_ramp.reload``, builds its next state from the D nets of ``reload``, ``next_reserved`` and ``walking``, rewires the fan-in of ``phase[19:0]`` from ``reload`` to ``load_phi``, and replaces ``plan_step`` there by ``plan_step | plan_start``. Cells of that fan-in that also feed other logic are copied first. The RSVD_SEEN event flops stay in their chain, and a tie cell holds their effect off at the ramp's clock gate enable and at the APB's RSVD_SEEN input.

::

    revision B: 20 cells added, 88 pins moved, no cell removed
    phase fan-in: 223 cells, 13 of them copied
    scan chain 10: u_ramp.load_phi$_SDFFE_PN0N_ ahead of u_ramp.reload$_SDFFE_PN0N_
    7_eco: 20 cells added, 0 moved or resized, 0 removed, 46 nets routed again

The 20 cells are the flop, four gates for its next state, one AND2 for the step enable, 13 copies (7 of them buffers) and one tie cell. The router stopped on no pin, and its first pass ended at 229 violations, the third at 0, in 1,686 s for the whole step.

Timing
------

==================  =========  =========  =========
database            setup WNS  setup TNS  hold
==================  =========  =========  =========
revision A, final   +5.7 ps    0          +4.3 ps
revision B          +2.0 ps    0          +4.2 ps
==================  =========  =========  =========

These are the flow's own figures, on extracted wires, setup at SS and hold at FF in the functional mode.

Sign-off of revision B
----------------------

``signoff/rxfft_eco.toml`` includes the same limits, proves equivalence against revision B's synthesized RTL (``build/eco/synth/1_synth.v``, from the patched copy), and freezes revision A's clock tree, pins, pin order and outline, with the new flop listed as the one added sink. In the release build:

- equivalence: 6 of 6 items, with ``scan_en`` at 0
- frozen: 5 of 5 items. Sign-off counts 20 cells added, 0 moved, removed or resized, and 88 nets rerouted (the script's 46 and the neighbours whose wires the router moved)
- goals: ``cells_added`` 20 of at most 60, ``cells_moved`` 0 of at most 200, the die area and the symbol budget
- ``make macros-frozen``: the 14 SRAMs in their revision A places, and a copy with bank A0 moved by 1 um fails
- scan shift on revision B's netlist: 16 chains and 8,250 flops, chain 10 545 flops
- setup +2.0 ps at SS, hold +4.2 ps at FF, no slew or capacitance miss, 0 DRC violations, IR drop 0.93%
- ramp loop slack +11.9 ps at SS (``make loop-slack-eco``), against +16.7 ps in revision A. The new logic is in front of ``load_phi``, outside the one-cycle loop. The 4.8 ps between the revisions were not traced to a path.

The verdict, with the pending list of the release, is SIGNOFF OPEN, port skew being open as in revision A, whose clock tree revision B keeps (``runs/release.rst``).

Weaknesses: the ECO keeps the two RSVD_SEEN flops, tied off, in their chain. It relies on synthesis having merged ``plan_start`` into ``reload``, which the equivalence check would catch if it changed, and it finds ``core_rst_n`` by its net name.
