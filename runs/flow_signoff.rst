Flow timing against sign-off
============================

On the release 1.1 build, sign-off's setup at SS (+25.7 ps) was 5.5 ps below the flow's own report (+31.2 ps), and the difference was not traced there. The routed trial of commit eb1d7e1 (``runs/clock_power.rst``, section Routed trial) shows the same kind of gap: the flow's final stage reports +23.9 ps and sign-off +20.8 ps. We took sign-off's worst setup path and timed it in the flow's own way (``scripts/report_paths.tcl``'s set-up: the SS libraries alone, the functional SDC, propagated clocks), once with the flow's extraction (``6_final.spef``) and once with sign-off's (``parasitics/SS.spef``).

The path is ``s_axis_tuser[0]`` into ``u_window.u_input.data[12]``:

========================================  =============================  ===========================
term                                      sign-off                       flow
========================================  =============================  ===========================
input buffer ``input3909``                47.4 ps                        47.4 ps
``u_window.u_input.g29_`` to ``g500_``    349.7 ps                       349.7 ps
data arrival after the input delay        398.6 ps                       398.6 ps
capture clock at ``data[12]/CLK``         1,180.7 ps                     1,180.7 ps
uncertainty, CRPR, library setup          -27.0, 0, -14.3 ps             -27.0, 0, -14.3 ps
input delay reference register            ``u_desc_queue.entry[5][17]``  ``u_desc_queue.desc_ready``
reference register's clock arrival        365.0 ps                       320.2 ps
clock port delay on the reference's path  53.2 ps                        32.5 ps
slack                                     +20.8 ps                       +65.6 ps
========================================  =============================  ===========================

The flow's run with sign-off's SPEF gave the same figures as with its own, to the tenth of a ps, so the parasitics corner and the extraction are not the difference. Cell and wire derates, the SRAMs' typical-only views, clock reconvergence pessimism, input transitions and the data and capture paths all agree term by term. The whole difference is the port budget's reference point. Both sides set the input delay with ``at_mean_arrival`` from the sign-off SDC library, which picks the register whose clock arrives nearest the mean, and the two sessions pick different registers whose late, derated arrivals lie 44.8 ps apart, with the clock port's own delay 20.7 ps apart on that path. Input port paths are therefore timed up to 45 ps more optimistically in the flow than at sign-off, and output port paths that much more pessimistically. The flow's worst path (+23.9 ps) is another path, which sign-off times at more than +20.8 ps.

Cause
-----

``at_mean_arrival`` ranks the registers when the SDC is read, on the arrivals that the session has at that moment. Sign-off extracts the parasitics and then reads the SDC. Every flow stage after the tree, and the trace script above, read the SDC right after the database, before any wire estimate or SPEF, so the ranking was made on clock arrivals with no wire delay, and the register it picked lies far from the mean once the wires are timed.

The check is one session on the second trial's routed database before its repair (``runs/clock_power.rst``, section Second trial), SS alone, with the same SDC and SPEF, and only the order changed:

=====================================  ======================================  =====================
order                                  reference register chosen               ``s_axis_tuser[0]``
=====================================  ======================================  =====================
SDC, then SPEF (the flow until now)    ``u_engine.engine_done``                +28.0 ps
SPEF, then SDC (sign-off's order)      ``u_apb.channel_3[8]``                  -12.8 ps
=====================================  ======================================  =====================

With both corners loaded, as in the flow's repair stages, the SPEF-first order picks ``u_desc_queue.entry[15][49]`` and reads -17.7 ps on the same path (worst setup -17.7 ps, TNS -91.8 ps): the ranking takes the worst offset over the corners loaded, where sign-off ranks at each corner alone, so the flow's reference can still differ from sign-off's by a few ps, on the pessimistic side for this path.

Fix
---

From commit f1dd48c every stage after the tree reads the constraints after its wire estimates or extracted wires: the tree stage once the tree is finished (its balancing steps time the propagated clock without port budgets), the reset bypass and port leaf stages after their estimates, global route after its first global route, the post-route repair after its extraction, and the ECO after its extraction of revision A. ``scripts/report_paths.tcl`` reads the SPEF first as well. The release 1.2 build is the first run of the flow in this order (``runs/release_1_2.rst``).
