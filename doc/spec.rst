rxfft specification
===================

``rxfft`` is one instance of the upstream OFDMA receive FFT of a cable headend receiver. It takes the time-domain samples of six 96 MHz channels (50 kHz spacing, 2048-point symbols) from the channelizer, one symbol at a time, windows each symbol, transforms it in place with block floating point and hands the granted bins, phase-corrected, to the equalizer. With ``NUM_CMUL`` = 2, the value set from the first synthesis (``runs/sizing.rst``), an instance serves four channels in 4,700 cycles a symbol, and twelve instances serve 48 channels. The core runs at 1.125 GHz (888.8 ps) at SS, 0.63 V, 100 C, and the registers on APB3 at 100 MHz on a clock of their own. The ports, registers and the visible behaviour are in ``doc/interface.rst``.

Data flow
---------

Each symbol passes three stages, and the two buffers (A and B) take turns in each:

1. ``rx_window`` accepts the symbol, keeps the head of the prefix in the head RAM, weights it onto the tail and writes the 2048 body samples, two a cycle, into the buffer whose turn it is to load.
2. ``fft_engine`` transforms the buffer whose turn it is: five radix-4 passes and one radix-2 pass, decimation in frequency, in place, with block floating point between passes.
3. ``phase_ramp`` unloads the transformed buffer in bin order, walks every bin from the first segment's start to the last segment's end and sends the granted bins, rotated.

Each buffer has its own state, and each stage serves the buffers in turn (A, B, A, ...):

========  =========================  ============================================
state     owner                      left when
========  =========================  ============================================
EMPTY     window (body writes)       the last body word is written
FULL      none                       the engine starts on it
BUSY      engine                     the sixth pass's last write-back
DONE      ramp (unload reads)        the unload's last read (or an empty descriptor)
========  =========================  ============================================

A transformed symbol is unloaded as soon as its transform ends, whether or not another symbol follows, and a body is written into a buffer only when that buffer is EMPTY, which is after the last read of its unload. The window takes the next symbol's prefix and head during the unload, since the head RAM is its own.

The folding of six channels onto one datapath follows the time-multiplexed architecture of *VLSI-based Implementation of Digital Signal Processing Systems* (Sung), section 3: one datapath at 1.125 GHz serves six channels of 96 MHz symbols in turn, and the channel number travels with each symbol. The ramp's one-cycle recurrence is held to its iteration period bound, section 2 of the same text.

Arithmetic
----------

All values are two's complement unless marked unsigned. ``x >> s`` is an arithmetic shift. ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` for s of 1 or more and v itself for s = 0.

Window. For a body sample b at position 2048 - R + i (0 <= i < R), with head sample h = h[i] and weight w (unsigned, from RC entry (rc_base + i / 2) mod 256, low half for even i), each of the real and imaginary parts becomes::

    out = b + (((h - b) * w + 2^14) >> 15)    saturated to 16 bits

Block range. For a 16-bit value v, ``mag(v) = v XOR (v >> 15)`` (15 bits). The range g of a block of samples is the position of the highest set bit of the OR of mag over every real and imaginary part, plus one (0 to 15; 0 for an all-zero block). The window computes g over the 2048 samples that it writes, and each pass computes it over the samples that it writes back.

Butterflies. A sample's index n has eleven bits. Pass p (0 to 4) is radix 4 on the digit at bits 10-2p:9-2p, and pass 5 is radix 2 on bit 0. With the range g of the samples that a pass reads, its shift is ``s = max(0, g - 12)`` in passes 0 to 4 and ``s = max(0, g - 14)`` in pass 5. For the four samples a0 to a3 whose indexes differ only in digit p (a_q has digit q)::

    t0 = a0 + a2     t1 = a0 - a2     t2 = a1 + a3     t3 = a1 - a3
    b0 = t0 + t2     b2 = t0 - t2
    b1 = (t1.re + t3.im) + j (t1.im - t3.re)
    b3 = (t1.re - t3.im) + j (t1.im + t3.re)
    c_m = rnd(b_m, s)                                   (each part; fits 16 bits)
    y0 = c0,   y_m = cmul(c_m, e_m) for m = 1, 2, 3

and y_m is written back to the index with digit m. The twiddle exponent is ``e_m = (m * j * 4^p) mod 2048`` with ``j = n mod 2^(9-2p)`` of the butterfly's base index (digit p = 0). In pass 5, with a0 at the even index and a1 at the odd one, ``y0 = rnd(a0 + a1, s)`` and ``y1 = rnd(a0 - a1, s)``, with no twiddle. The pass's exponent adds s to the symbol's block exponent E. These bounds keep every result inside 16 bits (after the shift each part is within +-2^14 in passes 0 to 4), so the engine needs no saturation.

Complex multiply. With (c, s) the cosine and sine of the angle 2 pi e / 2048 taken from the octant table, and x a 16-bit complex value::

    cmul(x, e).re = (x.re * c + x.im * s + 2^14) >> 15
    cmul(x, e).im = (x.im * c - x.re * s + 2^14) >> 15

which is x times exp(-j 2 pi e / 2048). The engine's products never leave 16 bits. The ramp's can (by up to a factor of 1.414), and it saturates them to 16 bits.

Octant fold. For e of 11 bits, octant o = e[10:8] and r = e[7:0]. T(i) = (C(i), S(i)) is table entry i (cosine in bits 31:16, sine in 15:0), and T(256) is (23170, 23170), a constant. With u = 256 - r:

===  ==========  ==========
o    cos         sin
===  ==========  ==========
0    C(r)        S(r)
1    S(u)        C(u)
2    -S(r)       C(r)
3    -C(u)       S(u)
4    -C(r)       -S(r)
5    -S(u)       -C(u)
6    S(r)        -C(r)
7    C(u)        -S(u)
===  ==========  ==========

Output order. After the six passes, bin k is at index n with n[10:9] = k[1:0], n[8:7] = k[3:2], n[6:5] = k[5:4], n[4:3] = k[7:6], n[2:1] = k[9:8] and n[0] = k[10].

Ramp. The phase accumulator P has 20 bits, modulo 2^20. At a segment that reloads, P = phi * 16. At each further bin of the walk, segment or gap, P = P + delta. The bin at phase P is rotated by ``cmul(X, e)`` with ``e = ((P + 256) >> 9) mod 2048``, saturated to 16 bits per part.

In revision B, bit 63 of a descriptor is continue. A segment with continue set that is not the first segment sent in its symbol does not reload: its first bin takes one more step of the previous delta, P = P + delta', and its own delta applies from the next bin on. Since the walk also steps over the gap bins, a split grant with one delta gets ``P(k) = 16 * phi + (k - s0) * delta`` throughout. The first segment sent in a symbol always reloads. In revision A the bit only sets STATUS.RSVD_SEEN, and in revision B it sets nothing. The cases are listed in the interface note (section Bit 63 in each revision).

Buffers and addressing
----------------------

Each buffer is four banks of 256 words of 64 bits. A word holds the samples at indexes 2m (bits 31:0) and 2m + 1 (bits 63:32), m = n[10:1]. Word m lives in bank ``(m[9:8] + m[7:6] + m[5:4] + m[3:2] + m[1:0]) mod 4`` at address ``m[9:2]``. The four words whose m differ in one radix-4 digit lie in four different banks, so:

- In passes 0 to 4 a slot is two butterflies whose base indexes differ only in bit 0. Their eight samples are the four words whose m differ in digit p. In pass 5 a slot is the four words whose m differ in m[1:0], four radix-2 butterflies. Each pass is 256 slots, and each slot reads its four words in one cycle (one from each bank) and writes them back in another.
- The word read for bin k during the unload is ``m = {k[1:0], k[3:2], k[5:4], k[7:6], k[9:8]}``, half k[10]. A word holds two bins 1024 apart, so the body of the next symbol cannot be written into a buffer before its unload has ended (review R1).

The reference model checks both rules exhaustively: every slot of every pass touches four different banks, and no word is written by the load before the unload has read both of its bins.

Throughput and latency
----------------------

With ``NUM_CMUL`` = 3 the engine does one radix-4 butterfly a cycle. A slot takes two cycles (reads in one, write-backs in the other, each bank accessed once a cycle), so a pass is 512 cycles. A pass reads the previous pass's results, so it starts only after the previous pass's last write-back. A pair of butterflies takes at most 16 cycles from its read to its write-back (review R7), so a pass takes at most 528 cycles and six passes 3,168. With the start and exponent decision (at most 30 cycles) a symbol takes about 3,200 cycles, against 3,300.

The other buffer, in the same time, unloads at most 2,048 bins at one a cycle and then takes 1,024 body beats, about 3,100 cycles with pipeline latency.

With ``NUM_CMUL`` = 2, the built value, the engine shares two complex multipliers between the three legs and a radix-4 slot takes three cycles, so a radix-4 pass is 768 cycles plus drain and a symbol about 4,450 cycles. The throughput limit is then 4,700 cycles with four channels (review R8).

The pipeline of a butterfly pair, read to write-back, is at most 16 cycles:

=====================  ======
stage                  cycles
=====================  ======
address register       1
SRAM                   1
read register          1
crossbar               1
pair split             1
adds and shift         1
multiply               3
rounding and range     1
pair join              1
crossbar               1
write register         1
=====================  ======

Units and internal interfaces
-----------------------------

All core units are clocked by ``clk`` and reset by the synchronized core reset ``core_rst_n`` (active low, used synchronously). Datapath registers have no reset. Every unit has its own clock gate for its registers and macros, whose enable includes the reset and any table access (review R5). A pulse is one cycle high.

==============  ============================================================================================
unit            interface
==============  ============================================================================================
``rxfft_apb``   APB port, ``run``, ``channel_config`` (6 x 32 bits), table bus, ``core_idle``, status events
``desc_queue``  descriptor port, ``queue_valid``, ``queue_data`` (64), ``queue_pop``
``rx_window``   sample port, ``run``, ``channel_config``, table bus (RC), load port, ``window_idle``, ``sos_error``
``fft_buffer``  load port, engine port, unload port, ``buffers_empty``
``fft_engine``  engine port, table bus (TWIDDLE), ``engine_idle``
``phase_ramp``  output port, queue head, unload port, table bus (SINE), ``ramp_idle``, ``rsvd_seen``, ``desc_error``
==============  ============================================================================================

Table bus. ``table_request`` (pulse), ``table_select`` (2 bits: 0 RC, 1 TWIDDLE, 2 SINE), ``table_write``, ``table_index`` (8), ``table_wdata`` (32). The selected unit returns ``*_table_rdata`` (32), valid from the third cycle after the request until the next request. Requests come only while the core is stopped, at most one every eight cycles.

Load port (window to buffer). ``load_ready`` (the buffer whose load turn it is, is EMPTY), ``load_write``, ``load_word`` (10, m), ``load_data`` (64), ``load_done`` (pulse after the last write) with ``load_range`` (4, g of the 2048 samples) and ``load_channel`` (3).

Engine port (engine to buffer). ``engine_ready`` (the buffer whose engine turn it is, is FULL), ``engine_start`` (pulse), ``engine_range`` (4) and ``engine_channel`` held from the load, per bank b = 0 to 3 ``engine_enable[b]``, ``engine_write[b]``, ``engine_address[b]`` (8), ``engine_wdata[b]`` (64), ``engine_rdata[b]`` (64, the word read by the request three cycles earlier), and ``engine_done`` (pulse) with ``engine_exponent`` (5). The buffer registers the request beside the banks and the read data beside them too.

Unload port (ramp to buffer). ``unload_ready`` (the buffer whose unload turn it is, is DONE) with ``unload_exponent`` (5) and ``unload_channel`` (3), ``unload_advance``, ``unload_read``, ``unload_bin`` (11), ``unload_data`` (32), ``unload_done`` (pulse, frees the buffer). The unload pipeline has three stages, and each stage, the bank read included, moves only in a cycle with ``unload_advance`` high. ``unload_data`` is the bin that ``unload_bin`` held three advances earlier.

Ramp loop and output skid
-------------------------

The ramp keeps the bin counter, the phase accumulator and the segment state, and updates them in one cycle at every step of the walk (review R3 and the iteration bound above). Its reload select, which says that the next bin starts a segment, is a register set a cycle ahead.

The first version of the ramp (kept as ``tests/reference/phase_ramp.v``) stalls its whole pipeline with ``m_axis_tready`` from the pin, so the pin fans out to the loop, the sine read and the rotator. The restructured version stalls on a register at the east edge, one cycle late, and a one-entry skid beside the output register catches the step that it takes in the first cycle of a stall. The skid keeps bubbles in place. Events that other ports can see (a descriptor pop, and the end of the unload, which frees the buffer) are committed in the cycle in which the first version commits them, from a one-deep pending flop at the east edge and the raw pin. In both versions a step reads the queue head and the buffer's unload turn through registers loaded in the cycle before: the first version holds those registers while it stalls, the restructured one loads them in every cycle. Both versions therefore see the same inputs at each step and are cycle-exact at every port.

Revision B
----------

Revision B differs from revision A in ``phase_ramp`` alone, and the change is small enough to be made as an ECO on the routed layout (at most 60 cells added and 200 moved, SRAM placement and clock tree kept). The revision A RTL stays as it is, so that make rebuilds the frozen database. The change is kept as ``eco/continue.patch``. ``make revb-sources`` applies it to a copy of the sources in ``build/revb/src`` and fails on a reject, an offset or fuzz, and ``make revb-units`` runs the model's revision B check, the ramp unit test on revision B vectors and the ramp lockstep comparison in that copy. ``eco/make_patch.py`` rewrites the ``rtl/`` sections of the patch from an edited copy and keeps the sections of other folders.

In revision A the reload select ``reload`` is loaded with the same value as ``plan_start``, so synthesis merges the two into one flop, which keeps the name ``reload``. Revision B gives the phase reload a register of its own, ``load_phi``::

    load_phi <= plan_start_d & !(next_reserved_d & walking_d);

It is loaded in the same step as ``plan_start``, with the same reset and stall hold. ``next_reserved_d`` is bit 63 of the descriptor that the next step starts, and ``walking_d`` says that a segment of the symbol has been sent by then. The phase loads phi only when ``load_phi`` is set, and otherwise steps by delta at every step of the walk, the first bin of a continued segment included. The select still comes straight from a flop, and the new logic lies ahead of that flop, outside the one-cycle recurrence. ``reload`` itself is dropped in revision B, since it only duplicated ``plan_start``.

The sticky RSVD_SEEN event (``rsvd_pending`` and ``rsvd_event``) is removed, and ``rsvd_seen`` is tied to 0, which also takes one term out of the ramp's clock gate enable. The ports of ``phase_ramp`` and ``rxfft`` do not change.

On the revision A netlist the change maps onto a few cells:

- The next state of ``load_phi`` can be built from the D nets of three existing flops (the merged ``reload``, ``next_reserved`` and ``walking``), which already hold the reset and stall hold: ``run ? (D_reload & !(D_next_reserved & D_walking)) : (core_rst_n & load_phi)``.
- Synthesis folds the phase's step enable and reload select into one function of the merged flop R, ``R ? phi : (plan_step ? phase + delta : phase)``. Revision B's phase is the same function with R replaced by ``load_phi`` and ``plan_step`` by ``plan_step | plan_start``. In the fan-in of ``phase[19:0]`` (up to the flops), every pin that R drives moves to ``load_phi``, and every pin that ``plan_step`` drives moves to one new OR gate of ``plan_step`` and R. Gates of that fan-in that also feed other registers are copied first.

``eco/continue.tcl`` makes this change on the routed revision A database. Its procedure ``continue_patch`` takes the report to write, the revision A chain list and the revision B chain list to write, and edits the netlist in memory only. The caller locks every old cell, legalizes the new ones and routes the nets they touch with the procedures of ``flow/eco.tcl``. The script finds the registers by name and traces everything else from them, since the names of gates and buffers change with every rebuild. R and ``plan_step`` reach the phase fan-in through buffers that also feed other logic, so their phase side is copied, buffers included, and ``load_phi`` and the new gate drive the copies. The new gates are LVT, like the flops.

The sticky flops ``rsvd_pending`` and ``rsvd_event`` are kept in their chains. One tie cell holds the two pins that read ``rsvd_event`` (the ramp's clock gate enable and the APB's RSVD_SEEN input) at the value of an idle event. This leaves every other chain as it is and removes no placed cell, and equivalence matches every revision B register, listing the two flops as only in the layout. Their own gates stay in place and toggle with no effect.

On the database of the last full run the script gives:

=========================  ====================================================================
item                       revision B on the revision A database
=========================  ====================================================================
flop added                 1 (``u_ramp.load_phi$_SDFFE_PN0N_``, SDFHx1 on the clock leaf and
                           scan enable of ``reload``)
gates added                19: next state of ``load_phi`` (4), the gate for
                           ``plan_step | plan_start`` (1), copies of shared cells of the phase
                           fan-in (13, of which 7 are buffers and 2 inverters), tie cell (1)
pins moved                 85 in the phase fan-in, 1 scan input, 2 tied off
cells moved or removed     none (the new cells moved at most 0.9 um in legalization)
nets to route again        42
scan                       chain 6 grows to 545 flops, ``load_phi`` just ahead of ``reload``
=========================  ====================================================================

The patched netlist passed sign-off's equivalence check against revision B synthesized from the same sources (6 of 6 items, with ``scan_en`` at 0), and the unpatched one failed it on 1,139 register next states. The same script also passed on the database before the routed repair and on a placed database of the current sources. The scan shift simulation passed on the patched netlist before routing, with the revision B chain list. With placement parasitics the ``load_phi`` input keeps 118 ps of setup slack at SS, and the phase inputs 188 ps (111 ps before the change). Slack after routing is not yet measured. A standalone synthesis of the ramp counts 1,292 flops in revision B against 1,293 in revision A.

The reference model takes the revision as an option (``model/rxfft_model.py --revision B``), and ``model/gen_cases.py`` writes the revision B results of a case beside revision A's (``expect_rev_b.txt`` and ``status_rev_b.txt``) wherever the beats or STATUS differ. The ramp unit vectors of ``tests/unit/ramp/make_vectors.py`` follow its ``--revision`` option, or else the environment variable ``RXFFT_REVISION``.

Each revision B check has been seen to fail on a bad input. ``make revb-sources`` stops on a copy whose ``phase_ramp.v`` has one extra line at the top (offset) and on a patch with one changed context line (reject). The revision B unit vectors fail on the revision A ramp at the first continued segment (seed 1, beat 6307), and revision A vectors fail on the revision B ramp at the same beat. The model's continue check fails when the model drops bit 63 before the walk.

The lockstep comparison in ``make revb-units`` compares revision B in both versions of the ramp. The patch makes the same change to the first version (``tests/reference/phase_ramp.v``), with ``load_phi`` in place of ``reload`` and the RSVD_SEEN event removed as in the RTL. The top-level lockstep bench takes ``+revision`` (B unless given) and reads a case's ``expect_rev_b.txt`` and ``status_rev_b.txt`` where it has them, as the revision B bench does. ``make revb-units`` passed with two threads, and seeds 1 to 6 matched at both levels: 277,173 cycles at the unit level (293 stalls starting just before a segment start) and 482,376 at the top level, where seeds 3, 5 and 6 run ``continue_limits``, ``segments`` and ``split_eco`` against their revision B results. The comparison fails when the first version keeps revision A's reload (``m_axis_tdata`` differs at cycle 2,299 of unit seed 1 and at cycle 47,248 of top seed 3) and when the patch leaves the first version out (``rsvd_seen`` at cycle 2,290 of unit seed 1).

Clocks, resets and modes
------------------------

=============  ===============  =========  =========  ====================================
clock          port             func       shift      serves
=============  ===============  =========  =========  ====================================
``clk``        ``clk``          888.8 ps   10 ns      everything but the APB side
``apb_pclk``   ``apb_pclk``     10 ns      10 ns      the APB half of ``rxfft_apb``
=============  ===============  =========  =========  ====================================

The two clocks are asynchronous. Each reset is asserted asynchronously and released through ``reset_sync`` in its own domain, and control registers use it synchronously. Each end of the APB handshake is held in reset while either reset is asserted: the combined reset is synchronized into each domain by a ``reset_sync`` of its own. Requests cross by a toggle through ``sync_bit``, with address and data held stable until the acknowledge, which returns the same way. In ``test_mode`` each ``reset_sync`` passes its reset input straight through, so the resets are controlled from the pins.

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both 1, both clocks at 100 MHz).
