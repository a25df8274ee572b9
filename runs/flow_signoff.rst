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

Not traced yet: why the two sessions rank a different register first. The flow's repair stages load SS and FF together, while sign-off times one corner a session, and ``at_mean_arrival`` takes the worst offset over the corners loaded, but the one-corner trace run above also picked ``desc_ready``. The fix, not made yet, is for the flow's stages to time port paths against the same reference register as sign-off.
