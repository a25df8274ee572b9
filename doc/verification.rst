rxfft verification
==================

The top-level testbench ``tb/rxfft_tb.sv`` drives ``rxfft`` at its ports only and checks it against the vectors that the reference model writes into ``tests/cases/``. It was written from ``doc/interface.rst`` and ``doc/spec.rst`` and knows nothing of the RTL's structure. Verilator builds it with ``--binary --timing``, and sign-off runs it once for each entry of ``design.json`` "bench" "plusargs", with ``+period_ns`` added last.

Bench
-----

Each run resets both domains, loads one case and writes its ``config.txt`` over APB. Three drivers then feed the samples, descriptors and output ready, and a monitor compares every output beat (``tdata``, ``tuser``, ``tlast``) with ``expect.txt`` in order. The output order depends only on the order of beats, so the drivers may insert any gaps. A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the reason at the first error.

These checks hold in every run:

- every output beat equals the next expected one, and no beat arrives after the last
- ``m_axis_tvalid`` and the beat stay unchanged while ``m_axis_tready`` is low
- ``s_axis_tready``, ``desc_ready`` and ``m_axis_tvalid`` are 0 from the first ``clk`` edge with ``rst_n`` low until two edges after the release, while the bench offers beats and descriptors
- ``apb_pready`` and ``apb_pslverr`` stay low during the APB reset while an access is offered
- an access in the first ``apb_pclk`` cycle after each reset ends with PSLVERR, and a later read shows that it had no effect
- after the case, STATUS bits 3:1 equal ``status.txt`` once STATUS.IDLE is 1, and each sticky bit is then cleared on its own by writing 1 (a write of 0 first, which must change nothing)
- a watchdog on simulated time, and a second one that fails after 30,000 cycles with no transfer while traffic is pending

``apb_pclk`` runs at 10 ns and starts 3.7 ns in, so its edges never coincide with a ``clk`` edge. ``clk`` takes its period from ``+period_ns``. The bench uses its own random generator with a seed from ``+seed``, so a run is repeatable on any simulator.

Runs
----

=============================================  ============================================================================  ==========
plusargs                                       what it covers                                                                findings
=============================================  ============================================================================  ==========
``+test=workload``                             four channels round robin, P = 640, R = 224, full grants, input at full rate  R1, R7, R8
                                               and output always ready. Prints ``FIGURE symbol_cycles``.
``+test=stalls +seed=1``                       segments case with random gaps on samples and descriptors and random          R1, R3
                                               backpressure. Stalls start near segment and symbol ends (some 50 cycles
                                               long), and descriptors are held back until their symbol is unloading.
``+test=stalls +case=split_eco +seed=2``       the same on the split grants with bit 63 set                                  R2, R3
``+test=segments``                             single bins at both ends, twenty segments (number wraps), a grant split by    R2
                                               an exclusion band, an empty descriptor, malformed segments, bit 63
``+test=window``                               P and R over their range, window off, R = 0, two RC regions. Each of the
                                               first three symbols has its CHANNEL register changed while it is in the
                                               window, and must keep the settings it started with.
``+test=bfp_full``                             full-scale, tone, impulse, constant and alternating inputs                    R7
``+test=bfp_tiny``                             inputs of +-1, 0 and a single 1 (exponent 0)                                  R7
``+test=errors``                               repeated symbol start, disabled channel, channels 6 and 7, beats between
                                               symbols without symbol start
``+test=split_eco``                            the split grants of the continue revision, revision A vectors                 R2
``+test=apb +case=bfp_tiny``                   register access, tables, refusals, CTRL.RUN cleared inside a symbol, sticky
                                               bits
``+test=resets +case=split_eco``               each reset alone, idle and in mid-traffic                                     R5
``+test=pause``                                segments case, one symbol at a time                                           R1
=============================================  ============================================================================  ==========

The ``+test`` values ``workload``, ``stalls``, ``window``, ``apb``, ``resets`` and ``pause`` select a procedure, and any other value runs the case of that name plainly. ``+case`` picks another case for a procedure, and ``+expect`` another expected file in the case folder (``expect_rev_b.txt`` for the continue revision).

Findings R4 and R6 concern the floorplan and clock tree and are checked there. The read to write-back bound of R7 and the buffer ownership of R1 are left to assertions in the RTL, since the bench cannot see inside ``dut``.

Throughput
~~~~~~~~~~

The workload case holds nine symbols on channels 0 to 3 in turn, since one instance serves four channels with ``NUM_CMUL`` = 2 (``model/gen_cases.py`` writes it with ``WORKLOAD_CHANNELS``). The bench takes its channels from the case and sets nothing of its own. On the RTL of commit d00394a, ``signoff run signoff/rxfft.toml --only lock,design,bench`` passed the bench's 16 items and gave ``bench_symbol_cycles`` 4,424, with every interval of the run exactly 4,424 cycles. The workload records the cycle of the first beat of each symbol (the first beat, and every beat after one with ``tlast``). It leaves out the first interval, while the pipeline fills, and prints the mean of the other seven, rounded up, as ``FIGURE symbol_cycles``. The limit ``bench_symbol_cycles`` is judged by sign-off, not by the bench. The run also prints ``FIGURE steady_from_ns`` and ``FIGURE steady_to_ns``, the span that those intervals cover, which can serve as the power window.

The ``prefix_mix`` case sends twelve symbols on channels 0 to 3 in turn, with prefixes 1022, 1022, 0 and 0 (roll-off 224 on the first two) and one descriptor [0, 2047] with the last bit each. A start on a long-prefix channel then arrives while channels of prefix 0 are enabled and no buffer is free, and its prefix must be taken during the unload. ``make throughput`` builds the bench on a copy of ``rtl/rxfft.v`` with ``NUM_CMUL`` set to 2 and to 3, runs the workload procedure on this case, needs ``BENCH PASS``, and holds the worst interval (not the mean) to 4,700 and 3,300 cycles. At commit 5c6121d both builds gave every interval 4,424 and 3,144 cycles. On the RTL before it (commit 7b0765d) the build with 3 failed with ``worst 3600 cycles (symbol 3 to 4), mean 3235.2``, and the build with 2 passed at 4,424, since the engine's time hides the wait at that setting. ``make throughput`` is part of ``make ci`` and takes about 90 s.

Window unit test
~~~~~~~~~~~~~~~~

``tests/unit/window`` runs ``rx_window`` alone in Verilator against words and ranges that the reference model writes, with a buffer model that stays busy for a while after each load. It holds the window to the rules of the interface (section Symbol input) in every run. With RUN set, no beat is refused between symbols, whatever channels of prefix 0 are enabled, and no prefix beat is refused. A body beat is taken only when the buffer in turn is free and every earlier body has been loaded, except the start beat of a symbol of prefix 0, and a body beat is refused only while it waits for that. No load write happens while the buffer is not free. The ``prefix_wait`` case keeps the buffer busy for 2,600 cycles after each load, so that starts on a channel of prefix 1022 and on channels of prefix 0 both meet no free buffer, between starts on a disabled channel and beats without a start. On the RTL before commit 5c6121d the ``prefix_zero`` and ``prefix_wait`` runs failed with ``beat 1024 refused between symbols``, and all eleven runs pass on it. Three throwaway mutants of the held beat (released at once, released a cycle late, sample not kept) failed with ``body beat taken while no buffer is free``, ``body beat refused while a buffer is free`` and a word mismatch.

Its weaknesses:

- The test wants a waiting body beat taken at the first edge after the buffer is free. The interface gives no such latency, so a design with another ready stage would fail it.
- The top-level bench does not check ``s_axis_tready`` between symbols. At ``NUM_CMUL`` = 2 only the window unit test can see a window that holds a start too long.
- The churn runs change a channel's prefix while its symbol is in the window, which the interface allows only while the channel sends no symbol. They check that the symbol keeps the settings it started with.

Backpressure and hold-back
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stalls run drops ``m_axis_tready`` on about one cycle in eight, for up to 255 cycles now and then, and for 0 to 63 or exactly 50 cycles when the next beat to leave lies within a few beats of a segment end. Sample beats get gaps of one to four cycles, up to 255 cycles at random and up to 511 cycles before a symbol start. The bench derives from the descriptor fields which output beats each descriptor sends. It holds most descriptors that are not the first of their symbol until the output has reached a random beat of the segment before, so the walk waits for them during the unload, and half of the first descriptors until the previous symbol has left, plus up to 1,023 cycles.

APB run
~~~~~~~

- Reset values of CTRL, STATUS (IDLE only) and CHANNEL 0 to 5.
- PSLVERR with no effect for reads and writes of unmapped addresses (0x008 to 0x03c, 0x058 to 0x3fc).
- Every register written with all ones, all zeros and a pattern of its own, with unused bits read as 0 and address bits 1:0 ignored. STATUS.IDLE ignores writes.
- The case's tables, read back at indexes that set and clear every address bit, and one entry of each table rewritten twice. A TWIDDLE write reaches all three twiddle tables only if the transform that follows is bit-exact.
- Table reads and writes refused with PSLVERR while CTRL.RUN is 1, and while a symbol is in the core after RUN was cleared, with the entries unchanged afterwards.
- CTRL.RUN cleared inside the first symbol: that symbol completes and the next symbol start is not accepted until RUN is set again.
- A stray beat between symbols sets SOS_ERROR (STATUS 0x9). Writing 1 to the other sticky bits leaves it, writing 1 to bit 3 clears it.

Resets run
~~~~~~~~~~

The run counts the APB transfers completed since the last reset, so each reset below meets the request toggle in both states.

1. Core reset alone with the units idle, while a sample beat, a descriptor and an APB access are offered. An access during the reset and one in the first cycle after it end at once with PSLVERR.
2. APB reset alone in mid-traffic after an odd number of transfers, with a read in progress. While the APB side is in reset, a write of CTRL = 0 is offered and must not be answered.
3. The same after an even number, with no access in progress. After 2 and 3 the registers must be unchanged and the traffic continues bit-exactly to the end of the case.
4. Core reset alone in mid-traffic after an odd number, and then
5. after an even number, with a write in progress (it must end with PSLVERR). The registers must read 0 and STATUS 0x1 after the release. The bench reconfigures the channels (the tables keep their content) and runs the case again from its first beat, bit-exactly.

For the APB resets a channel that the case uses gets a scratch value just before the reset, and its next symbol start is held back until the value is restored. A lost, repeated or invented access then shows in the register reads after the release, and a replayed write of 0 to CTRL would stop the traffic.

Interface rules
---------------

===================================================================  ===============================
rule (``doc/interface.rst``, Requests that meet)                     run
===================================================================  ===============================
table access while the core runs                                     apb
CHANNEL write while a symbol of that channel is in the window        window, resets
CTRL.RUN cleared inside a symbol                                     apb
reload and unload of one buffer                                      workload, stalls, pause
descriptor before its symbol's unload                                every run
descriptor during its symbol's unload                                stalls
symbol start inside a symbol                                         errors
symbol start for a disabled channel                                  errors
beat between symbols without symbol start                            errors, apb
transfer offered while the logic behind the port is in reset         resets, every run at power-up
first access after a reset ends                                      resets, every run at power-up
two events setting a sticky bit in one cycle with a clear            not checked
===================================================================  ===============================

The last rule needs an event and a clear in the same ``clk`` cycle, which the bench cannot place from the APB side, so it is left to review of the RTL.

Results
-------

==================================  ========  ================  ======================
run                                 result    simulated time    notes
==================================  ========  ================  ======================
test=workload                       pass      67 us             symbol_cycles 4,424
test=stalls,seed=1                  pass      60 us
test=stalls,case=split_eco,seed=2   pass      47 us
test=segments                       pass      56 us
test=window                         pass      61 us
test=bfp_full                       pass      50 us
test=bfp_tiny                       pass      46 us
test=errors                         pass      43 us
test=split_eco                      pass      46 us
test=apb,case=bfp_tiny              pass      59 us
test=resets,case=split_eco          pass      82 us
test=pause                          pass      70 us
==================================  ========  ================  ======================

The twelve runs take 3.8 s of simulation together. The runs reach 99.0% of the RTL's lines and branches. The rotator's saturation in the ramp (``cmul``) is not reached, because no case drives a rotated bin past 16 bits, and neither is the ``test_mode`` arm of ``reset_sync``, which belongs to the scan simulation.

The stalls run on the segments case starts 45 stalls near segment ends (23 of them 50 cycles long), holds 25 descriptors until their symbol is being unloaded, and leaves the output idle for about 1,500 cycles while the walk waits for them. The split case with the revision B vectors (``+expect=expect_rev_b.txt``) fails on revision A at beat 445, inside the continued segment, so the case tells the revisions apart.

The figures above are from ``make signoff-bench`` at commit d049c5c with ``NUM_CMUL`` = 2 (four-channel workload). With ``NUM_CMUL`` = 3 the same run printed 3,144.

Mutants
-------

Sign-off's mutant check (``make signoff-bench`` at commit d049c5c) caught 27 of 30 mutants, and 19 of 20 in control logic. Four survived the bench, and none is proved equivalent. Three of them are now caught by unit checks, and the fourth changes nothing that a test can observe. The unit checks are not benches of ``rxfft``, so sign-off's count stays as it was.

=====================================================  ==============================  ================================================================
survivor                                               target                          on the mutant
=====================================================  ==============================  ================================================================
``u_apb.u_core_link_reset.first`` never reset          ``make mutant-reset-sync``      TEST FAIL, 6 errors: the output is high after the first edge of
                                                                                       every release
``test_enable`` inverted at ``u_engine.u_clock_gate``  ``make mutant-engine-gate``     TEST FAIL, 8 errors: 100 gated edges in 100 idle cycles, none in
                                                                                       20 cycles with ``scan_en``
``exponent_valid`` stuck at 1 in table 3's enable      ``make mutant-twiddle-enable``  TEST FAIL, 2 errors: table 3 read 4,422 times in a transform
                                                                                       against 2,560, and 27 times in 12 bus accesses against 4
``exponent_valid`` reset removed in lane 1             none                            argued below
=====================================================  ==============================  ================================================================

Each target copies ``rtl/`` and ``models/`` to ``build/tests/mutants/``, applies the mutation with sed, checks with cmp that the file changed, and runs the check on the RTL, where it must pass, and on the copy, where it must end with TEST FAIL. ``make unit-mutants`` runs all three in about 15 s. The results above are from that run on the RTL of commit d00394a with ``NUM_CMUL`` = 2, and the engine check failed in the same way with 3. Every check passed on the RTL.

- ``make unit-reset-sync`` (``tests/unit/lib/reset_sync_tb.v``) applies six resets to ``reset_sync`` in Icarus: the first after power-up, a long one, two pulses between clock edges and two over a single edge, released with the clock high and low. The output must fall at once, stay low at the first rising edge after the release and rise at the second. With ``test_mode`` set it must follow the pin with no edge. The mutation is made in the module, which the four instances share, so the test sees the first stage stay high after its first release.
- ``make unit-engine-gates`` (``tests/unit/engine/tb_engine_gates.v``) runs the engine alone in Icarus with both ``NUM_CMUL`` values. It counts the edges of the engine's gated clock, and the reads and writes at the pins of the three twiddle macros at each gated edge. The clock must run at every edge in reset, at three edges for each table access, at every edge with ``scan_en`` and at every busy edge of a transform, and at no other edge. A bus write must write each table once and a bus read must read each once. A transform must read each table 2,560 times (once for every radix-4 butterfly, five passes of 512) and write none. The gate mutation is made at the instance in ``fft_engine.v`` (``.test_enable (~scan_en)``), which is the SE pin of ``u_engine.u_clock_gate.u_icg`` alone. The enable mutation adds ``leg == 2'd3`` to the term, which is true only in lane 2, so the other two tables keep their enables.

Both unit checks take a few seconds and are part of ``make units``.

The fourth survivor removes the reset of ``exponent_valid`` in lane 1, so that in reset the register takes ``lookup`` instead of 0. No test can tell it apart, for these reasons:

- ``lookup`` is decoded from the AGU's ``read_pipe`` and ``radix2``, which are reset, so it is 0 from the first edge in reset and the register is 0 from the second.
- Every core reset spans at least two rising ``clk`` edges, however short the pulse on ``rst_n``, because ``reset_sync`` releases ``core_rst_n`` only at the second edge after ``rst_n`` rises. The engine's gate is open during a reset, since its enable includes the reset, so those edges reach the lane.
- The only other register that the value reaches in those two edges is ``table_address`` of lane 1, which is loaded at the second edge from the butterfly index instead of the bus index. It keeps that value only until the next gated edge, and until then ``table_enable`` is 0 from its own reset. The difference is therefore the address pin of ``u_twiddle2`` while the macro is disabled.

That is the class that sign-off sets aside as a RAM's pins while idle, but its analysis does not finish on this design. Only a reset of a single edge would change the macro's enable, and only ``test_mode`` can give one, because the synchronizer then passes ``rst_n`` straight through. That belongs to scan capture, which no functional test covers.

Netlist and four-state simulations
----------------------------------

``make scan-shift`` simulates the final netlist in Icarus with the kit's cell models (the RVT models, renamed for the LVT and SLVT cells) and the SRAM models. With ``scan_en`` and ``test_mode`` at 1, each clock shifts its own chains while the other stays low. ``clk`` shifts pseudo-random bits into chains 0 to 14 (1,114 shifts, twice the longest chain and 24 more), and then ``apb_pclk`` shifts chain 15 (190 shifts). Each scan output is checked against its input delayed by the chain's length and inverted once for each SDFH flop, since those have only QN, and no scan output may change while its own clock is stopped. A flop on the wrong clock holds its value while its chain shifts, so its chain fails. The bench also traces every chain through the netlist and compares it with the flow's chain list.

The bench takes chain 15 as the ``apb_pclk`` chain and the others as ``clk`` chains, as the flow stitches them. ``scripts/check_targets.tcl`` holds each placed chain to that clock, and on the final netlist of the build at commit 6f2093d every flop of chains 0 to 14 traces back to ``clk`` and every flop of chain 15 to ``apb_pclk`` through buffers and clock gates.

``make scan-shift-mutant`` writes four broken netlists, and each must end with SCAN SHIFT FAIL:

========  ==============================================  ==================================================================
mutation  netlist                                         verdict
========  ==============================================  ==================================================================
skip      a flop of chain 3 bypassed                      chain 3 shows 543 flops, and the trace differs from the chain list
swap      two neighbours in chain 3 swapped               the trace differs from the chain list
open      a scan input in chain 3 left open               570 unknown values on ``scan_out[3]``, and the trace stops
clock     a ``clk`` flop of chain 3 moved into chain 15,  108 unknown values on ``scan_out[15]``
          with the chain list changed to match
========  ==============================================  ==================================================================

The clock mutant keeps the trace and the chain list in agreement, so only the shift on ``apb_pclk`` alone can find it. The moved flop takes the unknown start of chain 15 in the ``clk`` phase and holds it through the ``apb_pclk`` phase. Before this change the bench pulsed both clocks on every shift, and it passed this mutant with ``PASS chain 15 on apb_pclk length 84``.

``make fourstate`` runs the RTL in Icarus with every register starting unknown and checks that no control output is unknown after reset and that every clock gate is open while its domain is in reset (R5). ``make fourstate-mutant`` removes the core reset from buffer A's gate enable in a copy of the RTL, and the check must fail. It reported 75 cycles with a gate closed in reset.

The scan runs above were first made on the final netlist and chain list of the ``make signoff`` build at commit 6f2093d (16 chains, 8,245 flops), where each mutant failed with its verdict (``make scan-shift`` about 3 minutes, ``make -j 2 scan-shift-mutant`` about 5). In the release build (``runs/release.rst``) the final netlist of revision A passed with 16 chains and 8,249 flops, and that of revision B (``make scan-shift-eco``) with 8,250, chain 10 one flop longer. The four-state checks ran in the same ``make signoff``.

``make clock-targets`` judges the clock tree of the finished layout: skew and insertion of ``clk``, registers delayed by buffers below another leaf or a level of the tree, and each SRAM's lead, hold at FF and setup at SS. ``make clock-targets-mutant`` runs it on a copy with some launch registers of one SRAM behind a chain of buffers and a bank's clock pin behind another, and each of those items must fail there, naming a moved register or the SRAM. The tree stage and the port leaf stage make their own check that no leaf buffer is fed from a leaf net, with the same count of a leaf as ``make clock-targets``, and stop if one is. Run on release 1.4's port stage database it failed on the three ramp leaves hung on ``clknet_leaf_23_u_ramp.ramp_clk``, and it passed on that build's tree stage database.

The ECO's scan insertion (``continue_chains`` in ``eco/continue.tcl``) stops when the chain that takes the new flop would hold more than one flop over the shortest core chain. Run in ``tclsh`` on a three-chain list with the target in the longest chain, it stopped with ``continue: chain 0 would hold 4 flops against 2 in the shortest core chain``, and with the target in the short chain it wrote the new list.

Running
-------

From the repository root::

    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module rxfft_tb \
        -Mdir build/bench/obj models/*.v rtl/lib/*.v rtl/*/*.v rtl/rxfft.v tb/rxfft_tb.sv
    build/bench/obj/Vrxfft_tb +test=stalls +seed=1 +period_ns=0.8888

Sign-off runs the same set with ``signoff run signoff/rxfft.toml --only bench``.

Revision B
----------

Revision B's bench is ``tb/rxfft_tb.sv`` with the ``tb/`` and ``tests/`` sections of ``eco/continue.patch`` applied, so the committed bench stays revision A's. The patched bench reads a case's revision B results (``expect_rev_b.txt``, ``status_rev_b.txt``) wherever the case has them, and revision A's otherwise. ``+revision=A`` makes it read revision A's throughout, so the same bench also runs on revision A. It was written from the interface note (section Bit 63 in each revision) without the RTL change.

The patch adds the case ``continue_limits``, written with both revisions' results by ``tests/continue/make_cases.py`` from the reference model. Its ``--check`` regenerates the case and compares it with the patched vectors. The script also checks that revision B rotates the split grant of the first symbol exactly as one segment over the whole range, and that revision A does not. A model that never continues fails that check.

=======  ==================================================================================
symbol   descriptors
=======  ==================================================================================
0        grant 100 to 1,099 split by a band at 500 to 599, bit 63 on both parts, the same phi and delta
1        bit 63 on the first descriptor after a continued symbol, then a continue across 2,046 bins
2        empty descriptor with bit 63
3        continue on the first descriptor after it, an adjacent continue, a malformed descriptor with bit 63, a continue past it
4        empty descriptor
5        one segment with bit 63 after it
6        malformed first descriptor, then one-bin segments and new deltas, each with bit 63
7        a half turn a bin across the gap, then a continue with a step of -1
8        thirteen segments with gaps of 0 to 12 bins, continued across the odd gaps
=======  ==================================================================================

``split_eco`` (from ``model/gen_cases.py``) is the split grant of the design review (R2). Its symbol 0 carries a recomputed phi on the continued part, so the two revisions' results differ there only from beat 445. Its later symbols continue with a phi that was not recomputed.

Runs
~~~~

``make revb-bench`` applies the patch to ``build/revb/src``, runs the case generator's check there, builds the bench on revision B with Verilator (two threads) and runs from the copy's root the twelve runs of revision A's ``design.json`` and then these:

==============================================  ==================================================================================
plusargs                                        what it covers
==============================================  ==================================================================================
``+test=continue_limits``                       the case above, plainly
``+test=continue_stalls +seed=1`` (2, 3)        each boundary between segments of a symbol, continued or reloaded. The output
                                                stalls once on each of the last twelve beats before it, mostly for one cycle,
                                                and every third descriptor is held back until the output has idled, so that the
                                                walk waits at the boundary
``+test=continue_resets``                       the walk parked at a continued boundary by a held descriptor: APB reset alone
                                                with an access in progress, CTRL.RUN cleared for 200 cycles, APB reset alone
                                                after an even count. Then core reset alone with the walk parked after symbol 0's
                                                first part, and with the output stalled just after the last continued boundary,
                                                each followed by the whole case again
``+test=stalls +case=continue_limits +seed=3``  the random stalls and hold-back of the stalls run
==============================================  ==================================================================================

A stall of the output holds the walk only while a beat is offered, and the walk runs ahead of the output by the depth of the ramp's pipeline. The stalls of ``continue_stalls`` therefore meet the walk at a boundary only across gaps shorter than that depth, which is why symbol 8 exists. The specification defines no soft reset, so ``continue_resets`` clears CTRL.RUN instead, which must leave the running phase alone. After a core reset the case's first descriptor, with bit 63 set, must reload.

Sign-off's bench of revision B takes the first three rows, ``continue_stalls`` with seed 1 only (see Sign-off below).

The target fails when any run fails. With two bad runs added through ``REVB_BENCH_RUNS`` (``continue_limits`` with revision A's vectors, and ``split_eco`` with a 20 us watchdog) it ended with ``revision B bench: 14 passed, 2 failed`` and an error.

Each revision's vectors must also fail on the other revision's RTL. These cross runs end with BENCH FAIL at output beat 445 (``split_eco``) and 400 (``continue_limits``, the first beat of the continued part).

``make revb-bench-reva`` builds the same bench on revision A's RTL and runs the same list with ``+revision=A``, and the revision B vectors as its cross runs. ``make revb-bench-timing`` runs both and compares their port timing. Every run prints ``PORT TIMING``, a digest of the cycle of every transfer on the three streams and of the output's ``tuser`` and ``tlast``, up to the first STATUS check (revision A clears RSVD_SEEN there with one more APB write, which moves the rest). The interface note has the revisions match cycle for cycle apart from the phase and RSVD_SEEN, so the digests must be equal run by run.

``make revb-bench-mutants`` shows that the new checks fail on a faulty revision B. Each mutant edits the ramp in a copy of the patched RTL:

=========================  ============================================================  =====================================
mutant                     change                                                        caught by
=========================  ============================================================  =====================================
walking_kept_in_reset      the flag for a sent segment keeps its value in reset          ``continue_resets``, output beat 0
first_segment_continues    bit 63 continues on a symbol's first segment too              ``continue_limits``, output beat 0
load_phi_ungated           ``load_phi`` loaded every cycle, without reset or stall hold  ``continue_stalls +seed=1``, beat 1513
stall_on_bubbles           the ramp stalls on ``m_axis_tready`` alone, bubbles too       port timing of ``stalls +seed=1``
=========================  ============================================================  =====================================

The last mutant passes every vector check, since it changes only when beats leave, and only the timing comparison finds it. The first one also fails the committed ``resets`` run on ``split_eco``. The third fails the three ``continue_stalls`` runs and no other. Before symbol 8 and the stalls on each of the last twelve beats, ``load_phi_ungated`` passed every run.

Sign-off
~~~~~~~~

``make revb-design`` writes sign-off's design file for revision B (``build/revb/design.json``) from the patched copy's ``design.json``. Sign-off takes at most twelve runs, so the patch replaces three of revision A's runs in the copy with ``+test=continue_limits``, ``+test=continue_stalls +seed=1`` and ``+test=continue_resets``. The runs that leave are the plain runs of ``segments``, ``bfp_tiny`` and ``split_eco``, because each of these cases still runs in sign-off under a procedure (``stalls`` and ``pause`` on ``segments``, ``apb`` on ``bfp_tiny``, ``stalls`` and ``resets`` on ``split_eco``). ``make revb-bench`` still runs all three plainly.

Sign-off runs the bench from the repository root, where ``tests/cases/`` has no ``continue_limits``. The patched bench therefore takes its cases folder from the define ``CASES_FOLDER``, which the design file sets to the copy's ``tests/cases/``. Without the define it reads ``tests/cases/``, which in ``make revb-bench`` is the copy's own folder.

We ran ``signoff run signoff/rxfft_eco.toml --only design,bench,coverage,mutants -j 4`` after ``make revb-design``, once with the old list and once with the new one:

=====================  ============================  ==================================================
check                  old list                      new list
=====================  ============================  ==================================================
design                 pass, 12 runs                 pass, 12 runs
bench                  12 runs pass                  12 runs pass, the three continue runs among them
coverage               99.4% of lines (985 of 991),  the same, with the same points missed
                       99.1% of branches (528 of
                       533)
mutants                27 of 30, and 19 of 20 in     the same draw, each mutant caught by the same run
                       control logic
wall time of the runs  3.0 s                         4.0 s
whole command          5 min 20 s                    5 min 1 s
=====================  ============================  ==================================================

None of the mutants that sign-off draws lies on the continue logic (``load_phi``), so the new runs catch nothing that the others miss. The continue logic's own mutants are those of ``make revb-bench-mutants`` above. Sign-off's gate-level check (gatesim) repeats the same list on revision B's netlists. In the release 1.2 build (``runs/release_1_2.rst``) all twelve runs, the three continue runs among them, passed on the synthesized and the final netlist of revision B from three random starts and from all ones.

Results
~~~~~~~

==================================  ==========  ==========  ================
run                                 revision B  revision A  simulated time
==================================  ==========  ==========  ================
revision A's twelve runs            pass        pass        46 to 133 us
test=continue_limits                pass        pass        69 us
test=continue_stalls, seeds 1 to 3  pass        pass        70 us
test=continue_resets                pass        pass        186 us
test=stalls,case=continue_limits    pass        pass        71 us
cross runs                          fail        fail        at beats 445, 400
==================================  ==========  ==========  ================

The cross runs fail, as they must, on the first differing beat. The port timing of the two revisions was equal in all 18 runs. The runs take about 5 s of wall time on each revision, and each build about 80 s. Revision A's own bench (``signoff run signoff/rxfft.toml --only lock,design,bench``) still passes its 12 runs with the committed ``tb/`` and cases.

Weaknesses
~~~~~~~~~~

- The bench cannot see the walk, so the stall sweep of ``continue_stalls`` is aimed blind. A probe build that reads the ramp's state (not part of the bench) counted per seed one to three stalls in the cycle after a segment start, reloaded or continued, and 70 to 230 stalled cycles in gaps before a continued segment.
- Sign-off's revision B bench leaves out the plain runs of ``segments``, ``bfp_tiny`` and ``split_eco``, which run in ``make revb-bench`` only.
- ``model/gen_cases.py --check`` run inside the patched copy reports ``continue_limits`` as present on one side only. That case is checked by ``tests/continue/make_cases.py --check`` instead.
- The port timing digest closes at the first STATUS check, so the later phases of the ``resets``, ``apb`` and ``continue_resets`` runs are not compared between the revisions.
- A core reset is taken with the walk parked or with the output stalled, not in the cycle in which a continued segment starts.
- The mutants are ``sed`` edits of the patched ramp's text. If the RTL changes those lines, the target stops at the check that the edit changed the file.
