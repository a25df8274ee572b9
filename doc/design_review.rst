Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan. Each fault below was shown by a concrete case. A second review of the plan added S1 to S4. The table keeps the case, its severity, the fix now in the specification, and the test or run that covers it. Status says whether that test or run has passed on the current design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A word holds two bins about 1,024 apart. A reload that writes a word once its first bin is read overwrites the other bin before the unload reads it.
     - high
     - The window holds the body until the unload's last read. Prefix and head are taken during the unload.
     - ``model/check_addressing.py`` (ownership); RTL assertion in ``fft_buffer``; bench run ``workload`` at the 640-sample prefix
     - passed (model check, buffer assertion and workload run, commit d049c5c)
   * - R2
     - Continue across an exclusion band keeps a phase that never advanced over the gap, and synthesis removes an unused bit 63.
     - high
     - The walk steps every bin from the first to the last segment. The ramp raises RSVD_SEEN from its own copy of bit 63. The reload select is a register set a cycle ahead.
     - bench case ``split_eco`` in both revisions; netlist check that bit 63 reaches the ramp
     - passed on RTL in both revisions: revision A's bench runs and netlist check (``runs/ramp_loop.rst``), revision B's bench with ``split_eco`` and the continue cases (``make revb-bench``, 20 runs) and its lockstep comparison (``make revb-units``, ``runs/ramp_lockstep.rst``)
   * - R3
     - A ramp that stalls on registered state pops descriptors and ends unloads early, so ``desc_ready`` and ``s_axis_tready`` move.
     - high
     - Visible events are committed in the first version's cycle from a pending flop and the raw pin. The skid keeps bubbles in place.
     - lockstep comparison of the first and restructured ramp at every port (``runs/ramp_lockstep.rst``)
     - passed (``runs/ramp_lockstep.rst``)
   * - R4
     - Regions shorter than their macros with halos. The engine region overlapped the notch.
     - high
     - Regions derived from LEF sizes and halos in the floorplan script. Sine table on the south edge.
     - floorplan check in CI; first placement record
     - passed (``runs/placement.rst``, ``runs/flow_checks.rst``)
   * - R5
     - A closed clock gate keeps its registers from seeing the synchronous reset, so ``m_axis_tvalid`` stays X.
     - high
     - Every clock gate's enable includes its domain's reset.
     - four-state simulation (``tests/fourstate``); bench run ``resets``
     - passed (``make fourstate``, bench run ``resets``)
   * - R6
     - A 50 ps SRAM clock lead set at SS is 27 ps at FF and misses the macros' 50 ps hold.
     - medium
     - Size the lead at FF (at least 45 ps) and recheck macro input setup at SS.
     - clock tree run record, hold at FF on macro pins
     - passed in the release 1.1 build: the 13 macros with launch registers other than port registers get 51.9 to 69.1 ps of lead at FF on the extracted layout over those registers, and every macro meets hold at FF at its inputs (+11.4 ps or more) with setup at SS met (``make clock-targets``, ``runs/closure.rst``, ``runs/release_1_1.rst``). Port registers are left out of the launch delay, so that port skew holds; their paths into a macro meet hold through delay cells. The window's head RAM is launched by port registers only and has no lead figure, only hold (+30.3 ps)
   * - R7
     - Reading and writing a pair's four words over two cycles each makes 15 stages, and a second crossbar stage breaks 16.
     - medium
     - Count per pair with one crossbar stage each way: 13 of 16.
     - RTL assertion in ``fft_engine``; placed timing of the crossbar
     - passed for the assertion in every bench run. Placed WNS +16.2 ps with ideal clocks (``runs/placement.rst``), and setup met at SS on the routed block of both revisions (+5.7 and +2.0 ps, ``runs/release.rst``)
   * - R8
     - With ``NUM_CMUL`` = 2 the six-channel workload fails the fixed 3,300-cycle limit.
     - medium
     - The throughput limit and the workload follow ``NUM_CMUL``.
     - bench run ``workload``, figure ``bench_symbol_cycles``
     - passed with ``NUM_CMUL`` = 2 (4,424 cycles against 4,700, the locked goal since the limits were revised)
   * - S1
     - After symbol 1 the input pauses. A swap that needs both buffers done never happens, and symbol 1 is never output.
     - high
     - Each buffer has its own state (EMPTY, FULL, BUSY, DONE). A transformed symbol is unloaded when its transform ends.
     - bench run ``pause``; every case ends without further input
     - passed (bench run ``pause``)
   * - S2
     - A symbol without grants has no descriptor, so the unload waits or takes the next symbol's descriptors.
     - high
     - Every symbol has at least one descriptor. An empty descriptor ends the symbol without output.
     - bench case ``segments`` (empty symbol followed by a granted one)
     - passed (bench case ``segments``)
   * - S3
     - A descriptor or a transformed buffer that arrives during a stall is seen one step apart by the two ramp versions, so the output moves by a cycle.
     - medium
     - Every step reads the queue head and the unload turn through registers loaded the cycle before, held in a stall by the first version only.
     - lockstep comparison with descriptors held back into stalls
     - passed (``runs/ramp_lockstep.rst``)
   * - S4
     - Resetting one domain alone leaves the toggles unequal, so an APB write is lost, repeated or invented, depending on the parity of earlier transfers.
     - high
     - Each end of the handshake is held in reset while either reset is asserted. Accesses during a core reset end with PSLVERR.
     - APB unit test and bench run ``resets``, after odd and even transfer counts
     - passed (APB unit test, bench run ``resets``)
