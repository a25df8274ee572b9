First full pass
===============

The block was taken from RTL to GDS and through ``signoff run signoff/rxfft.toml`` in both modes at SS, TT and FF. Timing uses the SRAMs' typical-only views with a 10% derate, so every path through a macro is an estimate.

Trial on the first routed database
----------------------------------

The first routed database came from the tree variant with a BUFx4 at each macro and the gates left at ICGx1 (``runs/clock_tree.rst``), which was never committed. Detailed routing took 2,628 s at eight threads and ended with 0 violations. The GDS was streamed with ``flow/gds.py``, and sign-off ran at four jobs on that database. The run decided three changes:

- 212,768 supply pins of hold buffers and fillers were on no net, so the grid check failed and the drop check could not count their current. Every stage that adds cells now runs ``global_connect`` (commit 3606462).
- ``apb_paddr[1:0]`` and ``desc_data[62:60]`` are unread, as the interface specifies. They are listed under ``[[allow]]`` with their reasons (commit 3c9814e).
- 8,552 to 8,673 pins were over the slew limit at each corner, the worst on SE pins with 438.9 ns at SS. The functional constraints hold ``scan_en`` at 0 by case analysis, and ``repair_design`` does not buffer a net held constant. The flow's stages now set a false path from ``scan_en`` instead, and sign-off's modes keep the case analysis (commit 6f2093d).

::

    FAIL  electrical   7 of 13 items passed, 257 s
            fail slew/func/SS: 8673 pins over; worst u_ramp.m_axis_tdata[13]$_DFFE_PP_/SE 438.9 ns (at most 0.32)
    FAIL  slack        38 of 45 items passed, 257 s
            fail hold/func/FF: -0.012078 ns (at least 0), u_buffer.gen_bank[7].read_register[30]$_DFFE_PP_/QN to u_ramp.user7[12]$_DFFE_PN_/SI; 80 of 17361 endpoints miss
            fail removal/shift/SS: -0.25008 ns (at least 0), apb_presetn to u_apb.u_core_link_reset.first$_DFF_PN0_/RESETN; 4 of 8 endpoints miss
            fail hold/shift/FF: -0.11449 ns (at least 0), apb_presetn to u_apb.table_step[2]$_SDFFE_PP0P_/D; 325 of 17361 endpoints miss
    FAIL  clocks       14 of 16 items passed, 656 s
            fail port_skew/func/SS/clk: 0.071247 ns (at most 0.04444), u_buffer.gen_bank[6].request_wdata[12]$_DFFE_PP_/CLK at 0.4353, mean 0.3641; 136 of 292 port registers over

The exceptions check of that run read the functional constraints while they were being edited, so its two misses point at the wrong lines and are not counted. Placement, size, design, equivalence, LVS, parasitics, corners, crossings, power, constrained, sdc, coverage, bench, rtl, macros and routing passed.

The other misses of the trial were left for the full rebuild, since no fix was ready:

- Hold at FF on 80 scan inputs in functional mode, 12 ps at worst. The flow repairs hold at global route with a 5 ps margin and not after detailed routing.
- Removal and hold in shift mode from ``apb_presetn``. With ``test_mode`` at 1 every ``reset_sync`` passes its input straight through, so the pin reaches the registers with no synchronizer, and the flow never times that path because its constraints hold ``test_mode`` at 0.
- Port skew. The registers at the ports spread by up to 71 ps around their mean at SS, where 44 ps is allowed.

Full rebuild: make signoff at commit 6f2093d
---------------------------------------------

``make signoff THREADS=8`` ran on a clean clone of commit 6f2093d, with ``build/`` pointing at an empty folder. It rebuilt the block from the RTL, streamed the GDS, wrote the views, ran ``signoff run signoff/rxfft.toml`` at eight jobs and then the project's own checks.

================  ============  ===========================================================
stage             time          result
================  ============  ===========================================================
synthesis         63 s          66,271 cells
floorplan, grid   12 s
global placement  413 s         scan chains of 545, 544 and 83 flops
placement         41 s          WNS +9.7 ps
clock tree        321 s         WNS +1.8 ps, 2,515 hold buffers, SRAM leads -1.6 to 57.9 ps
global route      484 s         WNS +1.8 ps, no overflow, 1,157 hold buffers
detailed route    2,209 s       0 violations, 478,260 um, 702,102 vias, 97,883 fillers
GDS               12 s          vias on V1 to V6, SRAMs as empty cells
views             about 3 min   SS and FF Liberty and SPEF, LEF, netlists, SDC of each mode
signoff run       about 15 min  SIGNOFF FAIL, 24 checks passed
================  ============  ===========================================================

Sign-off passed lock, placement, size, structure, grid, design, equivalence, crossings, parasitics, corners, LVS, rtl, exceptions, constrained, sdc, macros, bench, power, coverage, routing, gatesim, ir, drc and mutants. The DRC deck ran on 89 of the die's 442 windows, as the command chose them, and 33,261 markers in 17 rules that stock blocks break too were not judged. The SRAMs have no layout, so DRC and LVS take them as their LEF pins. Coverage is 99.4% of lines and 99.1% of branches, the mutants check caught 90% (95% in control logic), and the static IR drop is 0.93% (6.5 mV) on each rail, fed at the 12 M7 pin shapes of each.

::

    FAIL  electrical   7 of 13 items passed, 122 s
            fail slew/func/SS: 48 pins over; worst u_engine.u_bfly.g_cmul[0].u_cmul.g1198_/B 0.3778 ns (at most 0.32)
    FAIL  slack        37 of 45 items passed, 123 s
            fail setup/func/SS: -0.008768 ns (at least 0), u_engine.u_agu.radix2$_SDFFE_PP0P_/QN to u_engine.u_xbar.g_position[3].bank_out[44]$_SDFF_PN0_/D; 6 of 17367 endpoints miss, by 0.02878 ns in all
            fail hold/func/FF: -0.002099 ns (at least 0), u_engine.u_bfly.g_cmul[0].u_cmul.re_sum_pair[3]$_DFFE_PP_/QN to u_ramp.symbol_channel[0]$_DFFE_PP_/SI; 16 of 17361 endpoints miss
            fail removal/shift/SS: -0.24188 ns (at least 0), apb_presetn to u_apb.u_core_link_reset.first$_DFF_PN0_/RESETN; 4 of 8 endpoints miss
            fail hold/shift/SS: -0.16434 ns (at least 0), apb_presetn to u_apb.table_step[2]$_SDFFE_PP0P_/D; 178 of 17361 endpoints miss
    FAIL  clocks       13 of 16 items passed, 371 s
            fail port_skew/func/SS/clk: 0.050864 ns (at most 0.04444), u_ramp.m_axis_tdata[22]$_DFFE_PP_/CLK at 0.3826, mean 0.3318; 20 of 292 port registers over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rxfft: run once with --record, and commit it
    SIGNOFF FAIL rxfft (not signed off): 24 passed; failed: slack, clocks, electrical, record; open: goals

The scan_en change cleared the trial's slew misses on the SE pins. What is left:

- Setup misses by 8.8 ps on six crossbar registers fed by ``u_engine.u_agu.radix2``, the path that was worst at placement too. Global route had left +1.8 ps.
- Hold misses by 2.1 ps on 16 scan inputs in functional mode, and slew by up to 58 ps on 48 pins in the butterfly multipliers and the crossbar. The flow has no repair after detailed routing.
- Removal and hold in shift mode from ``apb_presetn`` through the reset bypass, as in the trial.
- Port skew on the output stream registers.
- The record check failed because the project had no ``runs/signoff.csv`` yet. ``signoff run --record`` then wrote it from the same build, and it is committed (8cadd6c).

The project's own checks ran after sign-off:

==========================  =======  ================================================================
check                       verdict  figures
==========================  =======  ================================================================
``scan-shift``              PASS     16 chains, 8,245 flops, on ``build/flow/6_final.v``
``scan-shift-mutant``       PASS     a bypassed, a swapped and an open scan input each fail
``fourstate``               PASS     no control output unknown after reset
``fourstate-mutant``        PASS     a gate enable without its reset fails
``clock-targets``           FAIL     SRAM lead below 45 ps at FF for 10 of 14 macros (estimate)
``loop-slack-final``        PASS     ramp loop +102.2 ps at SS
``check-final``             FAIL     a Tcl error in the routing layer check, and fillers counted
==========================  =======  ================================================================

``clock-targets`` and ``loop-slack-final`` read global route estimates in this run, because ``make signoff`` did not hand them the extracted parasitics. ``check-final`` counted fillers into the utilization (92.0%) and then stopped on a ``dbWire`` method that this OpenROAD does not have. Both scripts were fixed in commit 9b6eaee. On the same build the fixed target check passed all ten items, with 52.9% at the floorplan and 54.8% finished, and its routing layer check failed as it should on a copy of the limits with the top layer at M5.

An ECO stage was also tried on a scratch copy of the routed database: extraction, then ``repair_design``, ``repair_timing`` for setup and hold, ``detailed_placement``, the wires of the 973 touched nets destroyed, incremental global route and ``detailed_route``. The extracted slack at its start equalled sign-off's (-8.8 ps, TNS -28.8 ps). The router's first iteration stood at 763,670 violations at half way, so the run was stopped, and no ECO stage is in the flow yet.

Second make signoff at commit 8cadd6c
-------------------------------------

Commit 8cadd6c added the record, the pending list and the fixed target checks, and ``make signoff`` ran again in the same build. No stage's inputs had changed, so the flow, GDS and views were reused, and sign-off and the project's checks ran afresh. This time ``make signoff`` passed the clock targets and the loop slack the extracted parasitics of the views.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN rxfft (not signed off): 25 passed; open: slack, clocks, electrical, goals

==========================  =======  ======================================================================
check                       verdict  figures
==========================  =======  ======================================================================
``scan-shift``              PASS     16 chains, 8,245 flops
``scan-shift-mutant``       PASS     each of the three broken netlists fails
``fourstate``               PASS
``fourstate-mutant``        PASS
``clock-targets``           FAIL     SRAM lead below 45 ps at FF for 11 of 14 macros; SLVT 0.2%
``loop-slack-final``        PASS     ramp loop +119.5 ps at SS
``check-final``             PASS     10 of 10, utilization 52.9% at the floorplan and 54.8% finished
==========================  =======  ======================================================================

With extracted parasitics the registers of ``clk`` see 291.5 to 384.6 ps of insertion delay at SS (mean 331.8 ps) and 170.6 to 254.4 ps at FF, a skew of 93.1 ps at SS and 83.8 ps at FF. Within one gate's branch the skew is 7.8 to 42.4 ps, except behind the ramp's gate, with 87.3 ps at SS. ``apb_pclk`` reaches its 87 registers in 66.0 to 70.3 ps. Worst hold at FF on any SRAM input is +10.0 ps. The SRAM leads at FF are:

=================  ==============
macros             lead at FF
=================  ==============
banks A0 to A3     4.1 to 8.6 ps
banks B0 to B3     33.1 to 40.4 ps
twiddles 1 to 3    44.7 to 46.4 ps
sine table         60.6 ps
window RAMs        33.0, 34.7 ps
=================  ==============

The clock target and loop slack scripts were each seen to fail on bad inputs made from the tree stage's database in a scratch folder. Six BUFx2 ahead of the head RAM's clock pin gave ``lead at FF -77.8 ps is below 45.0 ps`` and ``hold at FF fails by 71.9 ps``, a limit of 0.1% gave ``FAIL SLVT share``, SPEF for one corner only stopped the clock target script, and a missing database stopped both.

Not run in either pass: an ECO stage after detailed routing, hold repair in shift mode, and the revision B build.
