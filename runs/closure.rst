Closure of revision A
=====================

The first full pass (``runs/signoff_pass.rst``) left setup, hold, slew, port skew and the shift-mode reset paths open, and review item R6 with 11 of 14 SRAMs short of their clock lead. Each class was taken to its cause and every fix that could be argued went into one set of stage scripts, judged at the tree and at global route. The runs below are the partial rebuilds that found the faults of those scripts, then the release run (``runs/release.rst``), which left port skew open, and the sections at the end, which close port skew and the last slew misses for the release 1.1 build (``runs/release_1_1.rst``).

Setup at SS: a copy of the select for each word
------------------------------------------------

The six failing endpoints of the first pass started at ``u_engine.u_agu.radix2``. Its output fanned out to about 260 loads through five buffers before the write-back select in the butterfly:

::

     3    3.4   49.0   78.8  434.4 v u_engine.u_agu.radix2$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    29   32.4  144.3   67.5  517.8 ^ place2031/Y (BUFx3_ASAP7_75t_L)
    57   50.1  141.6  109.7  627.5 ^ place2028/Y (BUFx5_ASAP7_75t_L)
    56   50.7  125.1  101.7  729.2 ^ place2026/Y (BUFx5_ASAP7_75t_SL)
    45   39.5  153.6  106.4  835.6 ^ place2025/Y (BUFx3_ASAP7_75t_SL)
    73   63.6  154.9   99.8  935.5 ^ place2024/Y (BUFx5_ASAP7_75t_SL)
     3    6.6   50.9  123.9 1059.3 ^ u_engine.u_bfly.g4573_/Y (OA21x2_ASAP7_75t_L)
                                       -8.8   slack (VIOLATED)

The same register was the worst path at placement. The AGU now keeps four more registers (``g_write_radix2[*].copy``) loaded exactly as ``radix2``, and each 64-bit word of the write-back takes its select from one of them. Synthesis merges equal registers, so the copies and ``radix2`` carry the keep attribute, and the synthesis script keeps any register whose RTL is marked so. The engine unit tests, the six lockstep seeds and the bench gave the same results as before (4,424 cycles a symbol).

Hold: delay cells
-----------------

The platform's ``*xp*`` entry in the list of barred cells also bars the HB delay cells, so hold was repaired with buffers only. The hold step now frees HB1 and HB2. With HB3 and HB4 free as well, one repair put a 130 ps cell on the ``m_axis_tready`` input, where setup at SS had 113 ps, and left 16 cells 16.5 ps short of setup. The two larger cells are kept barred, and hold repair keeps a setup margin of 20 ps.

The same placed database and tree, repaired once each way at the tree:

=========================  ==========  ============  ==========
hold cells after the tree  cells       cell area     setup WNS
=========================  ==========  ============  ==========
buffers only               4,288       +319 um2      +1.4 ps
HB1 and HB2 free           2,708       +204 um2      +1.4 ps
=========================  ==========  ============  ==========

Both counts include the hold that the SRAM launch delays below move onto the registers' own inputs. The first pass needed 2,515 buffers at the tree without those delays.

Shift mode: the reset bypass
----------------------------

With ``test_mode`` at 1 each ``reset_sync`` passes its reset pin straight through, so in shift mode ``apb_presetn`` reached the registers of both clocks before their clock tree did. A new stage after the tree (``flow/reset_bypass.tcl``) reads the shift constraints and puts HB4 delay cells on each reset port's net, ahead of its fanout, one at a time until the worst hold or removal slack from that port at both corners is 15 ps or more. Each bypass then has its delay once. On the last full run's tree:

::

    apb_presetn: 6 delay cells, worst hold or removal slack -252.9 ps before, 31.4 ps after
    rst_n: 1 delay cells, worst hold or removal slack -1.5 ps before, 28.1 ps after

The stages now leave ``test_mode`` free, as they already left ``scan_en``, so that the test paths are buffered. That exposed paths that functional mode never takes, and the first tree and global route showed both:

::

    apb_presetn (in) ... apb_pslverr (out)            -3265.3   slack (VIOLATED)
    apb_presetn_bypass_delay1 ... u_apb.channel_3[7]/D  -125.3   slack (VIOLATED)

The first is a reset reaching an APB output through the bypass, under the 888.8 ps bound on the reset ports and the 4,000 ps output delay. The second is the same bound on the bypass leg into data pins, now carrying the seven delay cells. The flow's constraints (only when ``::flow_scan_en_free`` is set) hold no path from a reset port to an output and no setup from a reset port to a data pin. Sign-off's functional mode holds ``test_mode`` at 0, where neither path exists, and its shift mode is unchanged.

Slew
----

``repair_design`` now runs with a 20% slew and capacitance margin at the tree and at global route, and again on the extracted wires after detailed routing.

SRAM clock lead (R6): delayed launch registers
----------------------------------------------

Taking each SRAM's clock from its gate output gave banks A 1 to 2 ps of lead at FF, because the registers that launch a bank's inputs hang one or two levels below the same gate. The tree stage now moves those registers behind a BUFx4 on a leaf of their own, one level a round, for every macro whose lead at FF is under 50 ps (``delay_sram_launch`` in ``flow/sram_clock.tcl``). The registers then capture later too, so hold moves from the macro pins, which need 50 ps, to the registers' own inputs. At the tree of the partial rebuild:

::

    round 1: 641 launch registers on 102 leaf nets delayed
    round 2: 494 launch registers on 83 leaf nets delayed
    round 3: 313 launch registers on 51 leaf nets delayed
    round 4: 300 launch registers on 44 leaf nets delayed
    u_buffer.u_bank_a0.u_macro         lead 48.1 ps at FF
    u_buffer.u_bank_a1.u_macro         lead 47.8 ps at FF

All 14 macros reached 47.8 to 58.7 ps at FF on placement estimates, against 1.4 to 59.6 ps from the gate outputs alone. Their figures on the extracted layout are in the release record.

Repair after detailed routing
-----------------------------

The last repair used to be at global route, and detailed routing lost the +1.8 ps left there. A stage on the routed database (``flow/route_repair.tcl``, with the shared procedures of ``flow/eco.tcl``) now reads parasitics extracted from the routed wires at both corners, repairs slew, capacitance, setup at SS and hold at FF, legalizes with every unchanged cell locked, removes the wires of the nets whose cells were added, moved or resized or whose pins changed, and routes those incrementally.

The first attempt of such a stage (973 nets routed again) had stopped with 763,670 router violations a third of the way through the router's first pass. Two trials on the last full run's database found the cause:

==============================================  ==============  ==========================
trial                                           nets rerouted   router violations
==============================================  ==============  ==========================
5 buffers, placement locked, no extraction      10              47 after the first pass, 0 after the fifth (30 min at 4 threads)
revision B patch, extraction in the session     42              793,394 at 30% of the first pass
==============================================  ==============  ==========================

Extraction in the same session reorders the wires of every net, and the router then reads them as broken. Extraction now runs in a session of its own (``flow/extract.tcl``) on the database as written, and the repair session only reads its SPEF. The router still sweeps the whole block in its first two passes, about 14 minutes each at four threads, however few nets changed, and the later passes take under a minute.

Results in the release build
----------------------------

The release build (``runs/release.rst``) took these scripts to sign-off. Setup, hold, shift-mode removal and hold, and slew pass at every corner in both revisions, and review item R6 closes. ``make clock-targets`` on the extracted layout:

::

    PASS SRAM u_buffer.u_bank_a0.u_macro: clock at FF 189.2 ps, SS 329.6 ps, lead at FF 61.6 ps, SS 107.9 ps over 76 launch registers, worst hold at FF 52.9 ps
    PASS SRAM u_buffer.u_bank_b1.u_macro: clock at FF 157.7 ps, SS 271.9 ps, lead at FF 57.9 ps, SS 72.0 ps over 76 launch registers, worst hold at FF 48.4 ps
    PASS SRAM u_engine.u_twiddle2.u_macro: clock at FF 133.6 ps, SS 235.2 ps, lead at FF 51.4 ps, SS 76.0 ps over 42 launch registers, worst hold at FF 53.7 ps
    NOTE clk insertion at SS: min 284.2, mean 331.7, max 453.8 ps over 8170 registers
    NOTE clk skew behind u_ramp.u_clock_gate.u_icg, 1293 registers: SS 156.6 ps, FF 101.0 ps

=======================  ===========================  ===========================
figure                   first pass (6f2093d)         release build
=======================  ===========================  ===========================
SRAM lead at FF          3 of 14 at 45 ps or more      14 of 14, 51.4 to 68.8 ps
clk insertion at SS      292 to 385 ps, mean 332      284 to 454 ps, mean 332
clk skew, SS and FF      93 ps, 84 ps                 170 ps, 101 ps
hold cells               2,515 + 1,157 buffers        2,708 + 330 + 126 delay cells
port skew at SS          50.9 ps, 20 registers over   113.3 ps, 76 registers over
=======================  ===========================  ===========================

The lead was bought with skew. The delayed registers are late by up to four BUFx4, about 105 ps at SS, and some of them are port registers, so port skew is now the one miss (``signoff/pending``). The same registers set the worst paths. The worst setup path at SS on the extracted layout starts at ``u_ramp.stall``, behind four launch delay buffers because it feeds bank A0:

::

    367.4 ^ clkbuf_leaf_40_u_ramp.ramp_clk/Y (BUFx8_ASAP7_75t_L)
    396.0 ^ sram_launch_delay_1_934158/Y (BUFx4_ASAP7_75t_L)
    ...
    472.7 ^ u_ramp.stall$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   1164.9 ^ u_ramp.user3[21]$_DFFE_PN_/D (SDFHx1_ASAP7_75t_L)
      5.7   slack (MET)

The worst hold at FF is +4.3 ps, ``u_window.gen_part[3].u_weight.result[10]`` into the scan input of ``u_engine.u_xbar.g_position[0].bank_out[15]``.

Bank A0 and u_ramp.stall
------------------------

``make report-paths`` gives the path from ``u_ramp.stall`` into bank A0 as the worst setup path into that macro, at +147.6 ps at SS, and +233.0 ps of hold at FF (the worst hold into bank A0 is +52.9 ps, from another register). The path itself is far from the worst macro paths. Its cost is elsewhere: it makes ``u_ramp.stall``, a port register of the output stream, one of the launch registers of bank A0, so the tree delays it by four buffers, which gives both the block's worst setup path and the worst port skew at TT and FF. A register of its own in front of bank A0, loaded from the same logic, would let ``u_ramp.stall`` stay on its leaf. That is an RTL change, and together with leaving port registers out of the launch delay it is the fix for port skew. It was not made in this pass.

Port skew: port registers off the launch delay
----------------------------------------------

Release 1.0 missed port skew by 68.9 ps at SS (``runs/release.rst``). Port skew holds every register on a port path within 44.4 ps of the mean arrival of all the clock's registers, at every corner. The launch delay above had put 78 port registers one to four BUFx4 late, and ``u_ramp.stall``, 109 ps late at SS, was one of them. It launches into every bank through the enable term ``request_unload & unload_advance``.

The registered copy of ``u_ramp.stall`` for bank A0, proposed in the first pass, would not help: ``stall`` is loaded from ``m_axis_tready`` in the cycle before it is used, so any register that gives the same enable in the same cycle takes its input from that port and is itself a port register. The fix is in the tree stage alone (commit 19d9a68):

- ``port_register_clock_pins`` finds the registers on a path from a data input, or to an output. Clock ports, ``scan_en`` and ``test_mode`` (held in functional mode) and the two reset ports (which reach only the synchronizers and the shift-mode bypass) are left out. It finds 372 registers, 292 of them on ``clk``, as many as sign-off counts.
- ``delay_sram_launch`` leaves them where they are. Their paths into a macro meet its hold through delay cells from the hold repair that follows.
- ``make clock-targets`` holds the lead over the other launch registers, and hold at FF over all of them. The window's head RAM is launched by port registers only (73, the input sample and control registers), so it has no lead figure, only hold.

The tree stage, run on the release build's placement (``runs/index.rst``):

=======================  =====================  =====================
figure                   release 1.0            port registers kept
=======================  =====================  =====================
setup at SS, repaired    +1.4 ps                +5.5 ps
delay cells for hold     2,708                  2,570
port registers delayed   78                     0
=======================  =====================  =====================

On the global routes of that tree the launch-delayed registers were no longer over, but the output stream registers were: ``u_ramp.m_axis_tdata[31]`` at +46.2 ps at SS and +52.7 ps at FF, 8 registers over. Placement estimates had them 28 ps early. They hang on the ramp's gated branch, five buffers below its gate, and the first pass had found the same registers 50.9 ps late (``runs/signoff_pass.rst``).

Port skew: late leaves fed from one level up
--------------------------------------------

A new stage between the reset bypass and global route (``flow/port_leaves.tcl``, commit 132aa67) routes the block, reads each port register's arrival from the global routes, and feeds every leaf that holds one more than 28 ps late from the net one level up its branch: the leaf buffer's input moves from the net of the buffer that drives it to that buffer's own input net. The whole leaf moves, so the other registers on it come earlier too, and the repair at global route takes them in. It repeats for up to three rounds. 28 ps leaves room for the change from global routes to extracted wires, which moved port registers by up to 11 ps in the release 1.0 build. The stage's report:

::

    round 1, before: 292 port registers, worst at SS +46.2 ps (u_ramp.m_axis_tdata[31]$_DFFE_PP_/CLK)
    round 1, before: 292 port registers, worst at FF +52.7 ps (u_ramp.m_axis_tdata[31]$_DFFE_PP_/CLK)
      clkbuf_leaf_84_u_ramp.ramp_clk: input from clknet_2_3_0_u_ramp.ramp_clk, was clknet_4_15_0_u_ramp.ramp_clk (6 port registers)
      ...
    round 2, before: 292 port registers, worst at SS +33.4 ps (u_ramp.m_axis_tdata[21]$_DFFE_PP_/CLK)
    round 2, before: 292 port registers, worst at FF +39.1 ps (u_ramp.m_axis_tdata[21]$_DFFE_PP_/CLK)
    after: 292 port registers, worst at SS -23.8 ps (u_engine.u_bfly.g_cmul[1].u_cmul.re_cos_high[14]$_DFFE_PP_/CLK)
    after: 292 port registers, worst at FF +21.3 ps (u_buffer.gen_bank[6].request_wdata[63]$_DFFE_PP_/CLK)

Fifteen leaves of the ramp's branch moved, twelve in the first round and three in the second. The first version of the stage ran inside the global route stage, where the resizer then stopped on the edited clock nets with EST-0104 (inconsistent parasitics state), with an incremental route and with a full one, so the stage has a session of its own. After global route and its repair: setup +5.3 ps, hold +5.0 ps, 3,408 delay cells (3,000 without the stage), no overflow.

Slew on the routed wires
------------------------

The first release 1.1 build, with the stages of commit 132aa67 (``runs/release_1_1.rst``), kept four pins over the 320 ps slew limit at SS after the post-route repair, all on one net in ``g_cmul[1]``:

::

    u_engine.u_bfly.g_cmul[1].u_cmul.g7143_/A1  320.00  326.10   -6.10 (VIOLATED)
    u_engine.u_bfly.g_cmul[1].u_cmul.g7138_/A1  320.00  325.87   -5.87 (VIOLATED)
    u_engine.u_bfly.g_cmul[1].u_cmul.g1369_/A2  320.00  322.99   -2.99 (VIOLATED)
    u_engine.u_bfly.g_cmul[1].u_cmul.g1617_/A2  320.00  320.46   -0.46 (VIOLATED)

The net ``_31014_`` is driven by a BUFx2 with ten loads spread over about 70 um by 35 um, 28.5 fF of wire and 35.1 fF in all on the extracted parasitics. The same four pins were over before the repair, with the same slews, so ``repair_design`` did not see them: it judges the routed nets as wire loads, which fall short of this wire. Run with the routed parasitics read and the resizer told that they come from the routed wires, ``repair_design`` stopped with RSZ-0074, since it builds its buffer trees from global routes that the routed database no longer has (a trial on the same database, without that setting, ended in a segmentation fault in the same place).

The repair stage now resizes instead (commit 9bafd7f): with the routed parasitics read, every driver of a pin within 10% of its slew limit at SS takes the next larger cell of the same function and threshold voltage, and the check repeats. On the same database it resized two BUFx2 to BUFx3 (``_31014_`` and ``_29992_``), left no pin over the limit, and kept setup at +31.2 ps and hold at +4.5 ps; four nets lose their wires for the incremental route. A driver with no larger cell is listed in the stage's report and left.
