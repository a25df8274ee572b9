Flow checks on bad inputs
=========================

``make ci-flow`` runs three checks on the database after global placement: ``scripts/check_flow.tcl`` in both modes, ``signoff run --early`` and ``scripts/check_targets.tcl``. Both of our scripts were run on bad inputs made from the placed database of commit 7787022, to see each verdict fail once. The bad inputs were made by hand in scratch folders and are not part of the repository.

Inputs
------

- Constraints: the functional SDC without the output delays of the output stream, plus a false path from a register that does not exist.
- Database 1: ``u_engine.u_twiddle2.u_macro`` moved into the notch, turned R180, left PLACED, with its VDD pin disconnected.
- Database 2: the die set to a rectangle.
- Database 3: every non-flop LVT cell swapped to its SLVT twin, and the SI pin of one flop of chain 11 disconnected.
- Database 4: one inverter moved 1 um east of ``u_twiddle1``, inside its halo.
- Settings: ``MAX_ROUTING_LAYER = M8`` and ``PIN_LAYER_SIDES = M3``, and for database 2 ``CORE_UTILIZATION = 60``.

Results
-------

==================================  ===========  ==============================================================
verdict                             input        failure seen
==================================  ===========  ==============================================================
constraints match the design        SDC          ``instance 'u_apb.no_such_register*' not found``
every endpoint constrained          SDC          ``There are 57 unconstrained endpoints`` (``m_axis_tdata[*]`` ...)
macros legal                        database 1   not fixed, corners outside the die, leaves the core, off the M4 grid
supplies connected                  database 1   ``u_engine.u_twiddle2.u_macro/VDD is not on VDD``
outline notched at the northeast    database 2   ``the die is not a rectangle with one notched corner (4 vertices)``
utilization over the notched core   database 2   ``the floorplan starts at 42.2%, not 60%``
macros in N or MY                   database 1   ``u_engine.u_twiddle2.u_macro is placed R180``
macro halos kept free               database 4   ``u_apb.g0_ lies within the halo of u_engine.u_twiddle1.u_macro``
pin channels blocked                database 1   ``found 4 pin channels, not the 6 of the plan``
macros in their regions             database 1   ``u_engine.u_twiddle2.u_macro is not on the south edge of the engine``
pins on their edges and layers      settings     ``desc_data[0] is on the west edge on M4, not the west edge on M3``
scan chains complete and balanced   database 3   chain 11 stops after 343 flops, and its other flops are on no chain
routing layers within M7            settings     ``MAX_ROUTING_LAYER = M8 lies above M7``
SLVT share                          database 3   ``SLVT: 68780 of 68868 cells, 99.9%``
==================================  ===========  ==============================================================

On database 2 the region check stopped with a Tcl error, because it derives the regions from the notch. The script then exited non-zero, so the run still failed, but the later checks did not run on that input.

The endpoint check runs in functional mode only. In shift mode OpenSTA passes no clock through a clock gate whose SE is held at 1, so every gated register would be reported unclocked. Endpoints in shift mode are judged by the early sign-off run, which times gated registers.

Rectangular die after the fix
-----------------------------

The region check and the pin check now report a die without a notch as a failure of their own, and the script goes on to the later checks. Database 2 was made again from ``3_gpl.odb`` of the ``make signoff`` build at commit 6f2093d: a short OpenROAD script set the die to its bounding box with ``setDieArea`` and wrote the database to a scratch folder. ``make check-targets`` then ran with ``CHECK_DB`` on that database and ``CHECK_FLOORPLAN_DB`` on the build's own ``2_floorplan.odb``. A copy of the script as it was stopped with::

    Error: check_targets_head.tcl, 261 can't use empty string as operand of "-"

=================================  ===================  =========================================================================
verdict                            before the fix       after the fix
=================================  ===================  =========================================================================
outline notched at the northeast   FAIL                 FAIL, ``the die is not a rectangle with one notched corner (4 vertices)``
utilization over the notched core  FAIL                 FAIL, ``the floorplan starts at 42.2%, not 52%``
macros in their regions            Tcl error            FAIL, ``the die has no notch, so the regions beside it are undefined``
pins on their edges and layers     not run              FAIL, ``the die has no notch for the output stream to lie below``
scan chains, layers, SLVT share    not run              PASS
summary                            exit 1, no summary   ``6 passed, 4 failed``, exit 1
=================================  ===================  =========================================================================

The utilization fails because the core of the rectangle is larger than that of the floorplan. On the build's unchanged ``3_gpl.odb`` the fixed script passes all ten checks.
