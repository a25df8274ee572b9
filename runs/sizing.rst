Sizing of NUM_CMUL
==================

The first synthesis of the full RTL was run with ``flow/synth.tcl`` (hierarchy kept through mapping, LVT, RVT and SLVT libraries at SS, ABC at 888.8 ps) once for each value of ``NUM_CMUL``. The counts are all cells of the mapped netlist, ties and inserted buffers included.

========================  ===============  ===============
unit                      NUM_CMUL = 3     NUM_CMUL = 2
========================  ===============  ===============
``u_engine``              34,833           26,615
``u_ramp``                11,398           11,398
``u_window``              11,315           11,336
``u_desc_queue``          6,526            6,526
``u_buffer``              6,082            6,082
``u_apb``                 1,755            1,755
top                       164              153
total                     72,073           63,865
flops                     8,703            8,188
========================  ===============  ===============

The rule is to take the value whose count comes nearest 50,000 cells. Two is nearer (13,865 over, against 22,073), so ``NUM_CMUL`` is 2 from here on. Both totals lie well above the plan's estimate of about 50,000. Against the plan's unit estimates, the engine is 24% over, the ramp 42% and the window 126%. The window carries four 17 x 16 weighting multipliers in carry-save form and a pin-side register module, and the ramp carries the output skid, the pending flops and its own 32-bit table read register.

Consequences:

- A radix-4 slot takes three cycles and a symbol about 4,450 cycles. One instance serves four channels, so 48 channels need twelve instances instead of eight.
- The throughput limit moves from 3,300 to 4,700 cycles with a four-channel workload (review R8). The workload case was regenerated with four channels.
- The testbench's workload run measured ``FIGURE symbol_cycles 4424`` with ``NUM_CMUL`` = 2 (and 3144 with 3).
- The locked limit ``bench_symbol_cycles`` still reads 3,300, so the goal stays open in ``signoff/pending`` until the limit is revised to 4,700.

Not checked here: the counts are before placement, scan and timing repair, which add buffers and scan muxes.

Third twiddle table
-------------------

With two multipliers the first engine read only tables 1 and 2, so synthesis removed ``u_twiddle3`` and the first placement had 13 macros. The engine now reads leg m of both butterflies from table m, which takes two different tables in each of the three cycles of a slot, and a registered lane route picks the two folded values for the multipliers. The engine unit test and the top-level bench pass unchanged (``engine_symbol_cycles`` 4,422, ``bench_symbol_cycles`` 4,424).

========================  ===============
unit                      NUM_CMUL = 2
========================  ===============
``u_engine``              28,603
``u_ramp``                11,430
``u_window``              11,126
``u_desc_queue``          7,120
``u_buffer``              5,755
``u_apb``                 2,090
top                       161
total                     66,285
flops                     8,253
========================  ===============

These counts come from ``make synth``, whose summary closes the log ``build/flow/logs/1_synth.log``. All of them are LVT cells apart from six RVT cells.
