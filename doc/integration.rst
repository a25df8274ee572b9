rxfft integration notes
=======================

``rxfft`` is handed over as a hard block in two revisions. Revision A is the routed database of the flow, and revision B is the continue ECO on that database. Both have the same ports, outline, supply pins, cells and scan chains, since revision B changes only the wiring between revision A's cells, so a top can be built with either and switched later. These notes give the integrator what the views themselves do not say. Ports and behaviour are specified in *rxfft interface*, and the design in *rxfft specification*.

Views
-----

``make views`` writes one revision's views from its routed database in ``BUILD`` into ``VIEWS_DIR``, and ``make views-all`` writes both: revision A from ``build/flow`` into ``build/views/A`` and revision B from ``build/eco`` into ``build/views/B``. The database is read and never rebuilt by these targets, so ``make route gds`` (revision A) or the ECO (revision B) must have run first. Each timing model is written in a session of its own, because with both corners loaded the fast model would take the slow corner's clock-to-output and hide hold misses at the top.

=====================  ==================================================================
file                   contents
=====================  ==================================================================
``rxfft.gds``          layout, a copy of the revision's ``6_final.gds``
``rxfft.v``            netlist without supplies and without physical-only cells
``rxfft_power.v``      netlist with every cell and its supply connections, for LVS
``rxfft.lef``          abstract: outline, pins and obstructions
``rxfft_SS.lib``       timing model at SS (0.63 V, 100 C), functional mode
``rxfft_FF.lib``       timing model at FF, functional mode
``rxfft_SS.spef``      parasitics of the routed block
``rxfft_FF.spef``      the same parasitics (ASAP7 has one set of extraction rules)
``rxfft_func.sdc``     the block's functional constraints as read at sign-off
``rxfft_shift.sdc``    the block's scan shift constraints as read at sign-off
=====================  ==================================================================

The two SDC files name the block's own pins and registers. They serve flat timing of ``rxfft.v`` with the SPEF inside the top, and they are not meant for the abstract. Their port budgets are fixed to the clock pin of the register nearest the mean clock arrival, which is how sign-off measured them.

The SRAMs are ASAP7 fakerams, which have no layout. They stay empty cells in the GDS, and DRC and LVS take them as their LEF pins.

Outline and abstract
--------------------

The block is drawn on a rectilinear die of 257.904 x 162.000 um, with the northeast corner (x 156.384 to 257.904 um, y 82.080 to 162.000 um) notched out for the ranging correlator. No cell, wire or pin of the block lies in the notch.

The abstract cannot show the notch. LEF describes a non-rectangular macro by obstructions on an OVERLAP layer, and the ASAP7 technology LEF has none (its OVERLAP layer is commented out). ``rxfft.lef`` is therefore a rectangle of 257.904 x 162.000 um, obstructed on M1 to M7 over the whole rectangle, the notch included. M8 and M9 are free over the whole block. A top that places the correlator in the notch must cut the notch out of the obstructions in its own copy of the abstract, and accept that the two outlines overlap.

=================  ======  =====  ===============================================
pins               layer   count  edge
=================  ======  =====  ===============================================
samples            M4      70     west, lower half
descriptors        M4      66     west, upper half
output             M4      58     east, below the notch
clock, reset, APB  M5      85     south
test               M5      34     south
VDD, VSS           M7      24     12 straps of each rail, north-south over the block
=================  ======  =====  ===============================================

Power
-----

VDD and VSS are the block's M7 straps, 0.544 um wide at a pitch of 21.6 um for each rail and running north-south over the block. Under the notch they end at y = 82.0 um. The top connects them from M8. The block's own drop was measured with every one of the 12 pin shapes of each rail fed, so each strap must be joined along its length.

The IR limit of 2.5% per rail is shared between the levels, since their drops add. The block's own drop is 0.93% (6.5 mV) on VDD and 0.88% (6.2 mV) on VSS in revision A, from the release 1.8 build's sign-off run (run record *Release 1.8 run*). The top may therefore drop at most 1.57% from the bumps to the block's M7 pins. Revision B's figure is in the same record.

The same run gives the block's power as 71.4 mW, of it 51.8 mW in the SRAMs at the specification's figures per macro and 3.7 mW in the clock network. Power and drop are estimates, since the SRAMs have a typical view only.

Clocks
------

The block has two clocks, ``clk`` (888.8 ps) and ``apb_pclk`` (10 ns), which are asynchronous. The timing models carry each clock's insertion delay as the minimum and maximum clock tree path of its pin, from the pin to the earliest and latest clock sink inside:

==========  ==========  =============  =============
clock       corner      model minimum  model maximum
==========  ==========  =============  =============
clk         SS          143.2 ps       335.6 ps
clk         FF          96.2 ps        227.8 ps
apb_pclk    SS          44.9 ps        57.2 ps
apb_pclk    FF          28.2 ps        36.7 ps
==========  ==========  =============  =============

These are revision A's views from the release 1.8 build (run record *Release 1.8 run*), as ``write_timing_model`` gives them for a rising clock. The minimum is set by the SRAM clock pins, whose twins tap the tree near its root so that the macros see the clock ahead of their launch registers. The port budgets were closed against the mean clock arrival at the block's registers, which the models do not carry. The same build's sign-off run gives it with extracted parasitics as 321.6 ps at SS, 238.1 ps at TT and 192.6 ps at FF for ``clk``, and 65.8 ps, 48.3 ps and 38.8 ps for ``apb_pclk``. The spread of the registers' arrivals, from the same build's clock targets check:

==========  ======  ========  ========  ========
clock       corner  minimum   mean      maximum
==========  ======  ========  ========  ========
clk         SS      285.1 ps  321.6 ps  361.5 ps
clk         FF      167.9 ps  192.6 ps  235.5 ps
apb_pclk    SS      61.8 ps   65.8 ps   69.5 ps
apb_pclk    FF      35.3 ps   38.8 ps   41.7 ps
==========  ======  ========  ========  ========

These register figures include the BUFx4 driver that the constraints put on the clock ports, and the models do not, since they were written without drivers.

Each arc of a model counts from the block's clock pin and includes the clock arrival of the register behind that port, so the port skew is inside the arcs and must not be added again. Sign-off measured it in the functional mode as at most 38.5 ps at SS, 40.3 ps at TT and 42.0 ps at FF from the mean register arrival, against the specification's 44.4 ps, with none of the 294 port registers of ``clk`` over (run record *Release 1.8 run*). The port registers are left out of the SRAM leads, and the flow's port leaf and clock flavour stages hold them near the mean. ``apb_pclk``'s 80 port registers lie within 4.0 ps of their mean.

OpenSTA reads the models in two ways:

- With ideal clocks, as before the top's tree is built, it takes the block's registers as clocked at the ideal edge and removes the insertion delay from every arc. It takes whichever end of the model's range favours the check, so timing through the block is optimistic by up to the spread of that range (197 ps for ``clk`` at SS).
- With propagated clocks the arcs count from the clock's arrival at the block's pin. The top's registers that meet the block must then arrive later than the block's pin by about the mean register insertion above, or the budgets no longer hold.

The final check of the top should therefore be flat timing, with ``rxfft.v`` inside the top's netlist and the block's SPEF read under its instance (``read_spef -path``).

Timing margins
--------------

The models carry no on-chip variation derate. OpenSTA's ``write_timing_model`` ignores derates, and two models written from one session with and without the constraints' 5% derates came out identical. Sign-off timed the block with the specification's 5% OCV, early and late, on cells and nets, and 10% on the SRAMs, which have a typical view only. The top must apply 5% early and late to the block's arcs, for example with ``set_timing_derate`` on the block's cell. The port paths reach no SRAM, since every macro pin has a register beside it, so 5% is enough for them.

The clock uncertainty in the budgets is 27 ps for setup and 10 ps for hold, on both clocks.

Port budgets
------------

The budgets come from the functional constraints (``constraints/rxfft_func.sdc``). Each is the external part of the cycle, counted from the mean clock arrival at the block's registers. The block closed its own part against it, with a BUFx4_ASAP7_75t_R driving every input and 5 fF on every output. The top must close the rest against the same reference.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - clock
     - max
     - min
   * - samples
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``
     - ``s_axis_tready``
     - ``clk``
     - 355 ps
     - 0
   * - descriptors
     - ``desc_data``, ``desc_valid``
     - ``desc_ready``
     - ``clk``
     - 445 ps
     - 0
   * - output
     - ``m_axis_tready``
     - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``
     - ``clk``
     - 400 ps
     - 0
   * - registers
     - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_pclk``
     - 4,000 ps
     - 0
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[14:0]``
     - ``scan_out[14:0]``
     - ``clk``
     - 400 ps
     - 0
   * - chain 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - ``apb_pclk``
     - 400 ps
     - 0

``rst_n`` and ``apb_presetn`` have no budget on a clock. Each reaches its synchronizers within 888.8 ps of the pin, and has no hold check, since its release is synchronized inside. In shift mode every port has 4 ns each way on 100 MHz clocks (``constraints/rxfft_shift.sdc``).

``apb_paddr[1:0]`` and ``desc_data[62:60]`` are read by nothing, so the models have no arc for them.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain. Each must be held low for at least two cycles of ``apb_pclk``. The full rules are in *rxfft interface*, section *Clock domains and resets*.

=======================================  ================================================================================
reset alone                              what the block does
=======================================  ================================================================================
``rst_n`` low, ``apb_presetn`` high      Every register returns to 0 and every symbol and queued descriptor is dropped.
                                         The tables keep their content. ``s_axis_tready``, ``desc_ready`` and
                                         ``m_axis_tvalid`` stay 0 until two ``clk`` cycles after the release. APB
                                         accesses end with PSLVERR until four ``apb_pclk`` cycles after the release.
``apb_presetn`` low, ``rst_n`` high      The APB port drives ``apb_pready`` and ``apb_pslverr`` low and ignores every
                                         access. The core keeps running with its registers unchanged. Accesses end with
                                         PSLVERR until four ``apb_pclk`` cycles after the release.
=======================================  ================================================================================

An access in progress when either reset falls may or may not take effect, and no access is lost without an error, repeated or invented.

Scan and test
-------------

Every flop is on one of 16 chains from ``scan_in[i]`` to ``scan_out[i]``, except the asynchronous-reset flops of the reset synchronizers. The chains are cut by position after global placement and stitched again by clock leaf once the tree is built, so their order is written by the flow beside each database and is not yet part of the views. Revision A's final order is ``scan_chains_cts.txt`` (``scan_chains.txt`` holds the first stitching, which no longer matches the netlist), and revision B's is the ECO folder's ``scan_chains.txt``. Revision B's chain list is a copy of revision A's.

========  ============  =========  ====================
chains    clock         length     output against input
========  ============  =========  ====================
0 to 9    ``clk``       555 flops  inverted
10 to 14  ``clk``       554 flops  same polarity
15        ``apb_pclk``  86 flops   same polarity
========  ============  =========  ====================

The lengths are those of the release 1.8 build (run record *Release 1.8 run*): 8,406 flops in all, the 8,250 registers and the 156 spare flops, which the chains hold at the base. Revision B's ``u_ramp.load_phi`` is one of those spare flops, so both revisions have the same chains, lengths and order. ASAP7's scan flop SDFH has only an inverted output, so each flop inverts, and a chain of odd length returns its input inverted.

Shift is entered with ``test_mode`` = 1 and ``scan_en`` = 1, with both clocks at up to 100 MHz and both resets held high. ``scan_en`` switches every flop to its scan input and opens every clock gate. ``test_mode`` makes each reset synchronizer pass its pin straight through, so the tester owns the resets. No chain mixes the two clocks, so the chains have no lockup latches, and both clocks can be pulsed on every shift cycle. Functional mode holds both pins at 0. Capture with ``scan_en`` = 0 and ``test_mode`` = 1 is not a sign-off mode and is not timed, and no test patterns are delivered. The shift is checked by ``make scan-shift`` on the final netlist (*rxfft verification*, section *Netlist and four-state simulations*).

The timing models describe functional mode only. ``scan_en`` and ``test_mode`` have no arcs in them, so shift timing at the top must be flat, with ``rxfft_shift.sdc``.

Spare cells
-----------

Revision A's base holds about 77 groups of spare cells for later metal-only changes, laid out as
*rxfft floorplan*, section *Spare cells*, describes. Every register lies within 21 um of a
complete group. ``doc/spare_cells.csv`` lists every spare of the release build with its kind,
cell, place, group, region and state, and for a used spare the nets that its pins join. It is
generated by ``scripts/spare_list.tcl`` (``make spare-list SPARE_DB=... SPARE_LIST=...``) from
revision B's final database, so it shows which spares the continue change took. ``make
spare-check`` checks a database against the plan.

A further change in metal alone needs:

- the list, to pick free spares of the kinds the change needs near the logic it joins
  (the region column names the unit that owns the registers around each group);
- the free layers, which are V1, M2, V2, M3, V3 and M4; M1, M5 to M7 and their vias stay as
  revision A has them, and so do the cells, the fill and the clock tree;
- the ECO script's inputs, which are revision A's final database and chain list, the
  change's structural patch in ``eco/continue.tcl`` as a model (it finds registers by name
  and everything else by connectivity), and the routing step ``eco/metal_route.tcl``, which
  routes only the nets whose pins changed, on M2 to M4, with every other net held.

A used spare flop keeps its clock leaf and its place in its chain, so the chain order does not
change. Its unused inputs stay on the group's tie-low cell. A change that needs an input held
high takes the output of a spare inverter whose input stays on the group's tie-low net, as
the continue change does for ``RSVD_SEEN``. The group's tie-high cell gives the same level,
but its output is open in the base, so a netlist of revision A does not list it among the
connected cells, and sign-off's ``cells_added`` counts it as a new cell once it drives a load.

A net that only loses pins in a change keeps its wire less the branches that led to those
pins (``eco/trim.tcl``), so that its wiring on M5 and above stays; a net that gains a pin is
routed again on M2 to M4. A trim is refused, and the net routed again, where what is left
of the wire on M1 to M3 comes within 72 nm of a pin the net lost, since it would block the
via that the pin's new net needs, and where the wire left would not join every pin through
its segments and vias. A patch (a rectangle that the router adds for a layer's minimum
area) joins nothing there, since extraction builds a net's resistor network without it.

Descriptor format
-----------------

The descriptor fields are the same in both revisions except bit 63. Revision A reserves it (it must be 0, and a descriptor that has it set only raises STATUS.RSVD_SEEN), while revision B uses it as continue, which keeps the running phase across a segment boundary. The field table and the exact behaviour of bit 63 in each revision are in *rxfft interface*, section *Descriptors*, subsection *Bit 63 in each revision*. The continue bit awaits approval of the descriptor format by the scheduler's owners, which is why both revisions are handed over. A scheduler written for revision A must keep bit 63 at 0, and then works with either revision.

Load check
----------

``make views-check`` loads each corner's LEF and Liberty into a fresh OpenROAD session with ``tests/views/rxfft_views_top.v``, a top that holds only the block with every port brought straight out. It links the top, reads the block's functional constraints (less the lines that name library cells, which this session does not have), and reports timing through the block with ideal clocks. It passes only when:

- the LEF holds ``rxfft`` as a block, with its supply pins on M7 only
- LEF and Liberty name the same pins, and every signal pin reaches a port of the top
- each clock pin carries its insertion delay in the model
- every port that is not a clock, held by case analysis or unread meets a check or an arc through the block
- the session ends with its count, and no line of its log mentions a warning or an error in any form

The last rule has no list of accepted messages, so a warning that the check does not know fails it. Each corner's log is kept in ``VIEWS_DIR/logs``. ``make views-check-mutant`` breaks two copies of the views and requires both to fail with a verdict: the SS Liberty without the pin ``desc_valid``, and the LEF with ``m_axis_tready`` renamed. Each gives the link warnings ORD-2001 and ORD-2002 and fails the pin comparison.

On revision A's views from the release 1.8 build, the check passed at both corners. The worst slack through the block with ideal clocks was +180.6 ps for setup and +36.5 ps for hold at SS, and +311.2 ps and +14.0 ps at FF. They are optimistic by up to the spread of the insertion delay, as described under Clocks.

Open points
-----------

- The models are written in functional mode only, and shift timing at the top needs the flat netlist.
- The Liberty lists VDD and VSS as plain input pins without a supply attribute, as ``write_timing_model`` writes them. A top netlist leaves them open, and the connection is made through the LEF's supply pins.
- The scan chain order is not a view yet.
- Revision B is at SIGNOFF OPEN on the release 1.8 build, with M1 open alone, since a metal-only change on this kit lands new V1 vias (run record *Release 1.8 run*).
