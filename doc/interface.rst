rxfft interface
===============

This note specifies what can be seen at the ports and registers of ``rxfft``. A testbench that follows it needs nothing from the RTL. The arithmetic that turns input samples into output beats is given in the specification (``doc/spec.rst``, section Arithmetic), and the reference model in ``model/`` implements it bit for bit.

Conventions
-----------

- A complex sample is 32 bits: the real part in bits 15:0 and the imaginary part in bits 31:16, both two's complement.
- A transfer on an AXI4-Stream or valid/ready port happens in a cycle where valid and ready are both high at the rising edge of ``clk``. Valid never waits for ready. Data and user fields are held while valid is high and ready is low.
- Bins are numbered 0 to 2047 in the natural order of the DFT. Bin k carries ``X[k] = sum x[n] exp(-j 2 pi n k / 2048)``, scaled as the block exponent says.

Ports
-----

Core clock and reset

=================  ===  =====  =========================================================
port               dir  width  function
=================  ===  =====  =========================================================
``clk``            in   1      core clock, 1.125 GHz
``rst_n``          in   1      core reset, active low, asserted asynchronously
=================  ===  =====  =========================================================

Samples in (from the channelizer)

==================  ===  =====  ========================================================
port                dir  width  function
==================  ===  =====  ========================================================
``s_axis_tdata``    in   64     two samples: bits 31:0 the earlier, bits 63:32 the later
``s_axis_tuser``    in   4      bits 2:0 channel, bit 3 symbol start
``s_axis_tvalid``   in   1      beat valid
``s_axis_tready``   out  1      beat accepted
==================  ===  =====  ========================================================

Descriptors in (from the scheduler)

================  ===  =====  ==========================================================
port              dir  width  function
================  ===  =====  ==========================================================
``desc_data``     in   64     segment descriptor, format below
``desc_valid``    in   1      descriptor valid
``desc_ready``    out  1      descriptor accepted
================  ===  =====  ==========================================================

Output (to the equalizer)

==================  ===  =====  ========================================================
port                dir  width  function
==================  ===  =====  ========================================================
``m_axis_tdata``    out  32     one phase-corrected bin
``m_axis_tuser``    out  23     bits 10:0 bin, 14:11 segment, 19:15 block exponent, 22:20 channel
``m_axis_tlast``    out  1      last beat of a segment whose descriptor has the last bit
``m_axis_tvalid``   out  1      beat valid
``m_axis_tready``   in   1      beat accepted
==================  ===  =====  ========================================================

Registers (APB3, on their own clock)

=================  ===  =====  =========================================================
port               dir  width  function
=================  ===  =====  =========================================================
``apb_pclk``       in   1      APB clock, at most 100 MHz, at any phase to ``clk``
``apb_presetn``    in   1      APB reset, active low, asserted asynchronously
``apb_paddr``      in   12     byte address, bits 1:0 ignored
``apb_psel``       in   1      select
``apb_penable``    in   1      access phase
``apb_pwrite``     in   1      write
``apb_pwdata``     in   32     write data
``apb_prdata``     out  32     read data, valid while ``apb_pready`` is high
``apb_pready``     out  1      access ends
``apb_pslverr``    out  1      access refused, valid while ``apb_pready`` is high
=================  ===  =====  =========================================================

Test

=================  ===  =====  =========================================================
port               dir  width  function
=================  ===  =====  =========================================================
``test_mode``      in   1      0 in functional mode. 1 bypasses the reset synchronizers
``scan_en``        in   1      0 in functional mode. 1 shifts the scan chains
``scan_in``        in   16     chain inputs. Chains 0 to 14 on ``clk``, 15 on ``apb_pclk``
``scan_out``       out  16     chain outputs, 0 in the RTL
=================  ===  =====  =========================================================

Symbol input
------------

A symbol on ``s_axis`` is the prefix of P samples followed by the body of 2048 samples, two samples a beat, earlier sample in bits 31:0. The first beat carries the symbol start bit and the channel number. Every beat of the symbol carries the same channel. The prefix length P and the roll-off length R come from the channel's register at the cycle the first beat is accepted.

The window keeps the last R samples of the prefix (the head, ``h[i] = x[P - R + i]``), drops the rest of the prefix and weights the head onto the last R samples of the body, as the specification describes. With the window switched off for the channel, or R = 0, the body passes unchanged.

- P and R must be even, with R at most 224 and at most P. P is at most 1022.
- A beat with symbol start is taken as the start of a new symbol only when the window is between symbols. Inside a symbol the bit is ignored and STATUS.SOS_ERROR is set.
- A symbol start for a channel that is disabled, or for channel 6 or 7, sets no error. The window accepts and drops beats until the next beat with symbol start. The window is between symbols while it drops them.
- A beat without symbol start that arrives between symbols is accepted and dropped, and STATUS.SOS_ERROR is set.
- While CTRL.RUN is 0 the window accepts no beat that would start a symbol (``s_axis_tready`` is low between symbols). A symbol already started is completed.
- The prefix and head are accepted whenever the window is ready for a new symbol. The body is accepted only once a buffer is free, which it is after the unload of the symbol that last used it has read its last bin. ``s_axis_tready`` is low while the body waits. With P = 0 the start beat is the body's first beat. The window takes it whenever it is ready for a new symbol and holds it, with ``s_axis_tready`` low, until a buffer is free.

Descriptors
-----------

Each symbol that enters the window is corrected and sent by the descriptors of its own, taken in order from the descriptor port. Descriptors are matched to symbols by order alone: the first descriptors go with the first symbol that finishes its transform, up to and including the first descriptor with the last bit (or the empty bit), and so on. Every symbol needs at least one descriptor. A channel's prefix and enable may change only while the channel sends no symbol. Only symbols that the window keeps take descriptors.

=======  ========  ==============================================================================
bits     field     meaning
=======  ========  ==============================================================================
10:0     start     first bin of the segment
21:11    end       last bin of the segment, at least start
37:22    phi       phase at the first bin, in units of 2 pi / 65536
57:38    delta     phase step from one bin to the next, in units of 2 pi / 1048576, modulo 2 pi
58       last      last segment of the symbol
59       empty     ends the symbol without a beat, also after sent segments
62:60    (zero)    reserved, ignored
63       continue  revision A: reserved, must be 0. Revision B: continue the running phase (below)
=======  ========  ==============================================================================

The segments of a symbol must be in ascending order and must not overlap: a segment's start is above the end of the last segment sent before it in the same symbol. A segment that breaks this rule, or whose end is below its start, sends nothing and sets STATUS.DESC_ERROR. Its last bit still ends the symbol.

The ramp walks every bin from the start of the symbol's first segment to the end of its last, one bin a cycle at most. Inside a segment it sends each bin, rotated by ``exp(-j (phi + (k - start) * delta))``, and between segments it sends nothing. An empty descriptor ends the symbol and frees its buffer without output, and its other fields are ignored. The descriptor queue accepts at least 16 descriptors ahead of the ramp (``desc_ready`` may stay high for a few more), whatever the state of the symbols, so a descriptor can arrive before, during or after the unload of the symbol that it belongs to. The walk waits for a descriptor that has not arrived.

The format has no segment of zero bins. A descriptor whose end is below its start is malformed, and a symbol without a grant is sent as one descriptor with the empty bit.

Bit 63 in each revision
^^^^^^^^^^^^^^^^^^^^^^^

The block exists in two revisions, which differ only in bit 63. Revision A reserves the bit. Revision B uses it as continue, so that the scheduler need not compute phi for the part of a grant that follows an exclusion band.

The ramp keeps one running phase P (20 bits, modulo 2^20, in units of 2 pi / 1048576), and a bin k is rotated by ``exp(-j 2 pi P(k) / 1048576)``, rounded to the sine table as the specification describes. The walk steps P by the current delta at every bin it passes, gap bins included. A segment from s to e with phi and delta starts in one of two ways:

- It reloads: ``P(s) = 16 * phi``.
- It continues (revision B, bit 63 set, and a segment of the same symbol has already been sent): ``P(s) = P(e') + (s - e') * delta'``, where e' is the end of the last segment sent in this symbol and delta' is its delta. The descriptor's phi is ignored.

In both cases ``P(k) = P(s) + (k - s) * delta`` for the rest of the segment, so the descriptor's delta applies from its second bin on. A grant split by an exclusion band into two descriptors with the same phi and delta, the second with continue set, is therefore rotated exactly as one segment over the whole range would be: ``P(k) = 16 * phi + (k - s0) * delta`` with s0 the start of the first part. Apart from the phase and STATUS.RSVD_SEEN, the revisions behave the same at every port, cycle for cycle: the beats and their ``m_axis_tuser`` and ``m_axis_tlast``, every ready and the other status bits.

===================================================  ====================================  =======================================================================
descriptor with bit 63 set                           revision A                            revision B
===================================================  ====================================  =======================================================================
starts a segment after a sent segment of the symbol  reloads phi, RSVD_SEEN                continues, adjacent or across a gap of any width
starts the first segment sent in its symbol          reloads phi, RSVD_SEEN                reloads phi. Continue is ignored and nothing is reported
starts a segment after malformed descriptors only    reloads phi, RSVD_SEEN                reloads phi, since no segment of the symbol has been sent
follows a malformed descriptor after a sent segment  reloads phi, RSVD_SEEN                continues from the last sent segment, as if the dropped one were absent
is malformed (end below start, or overlap)           sends nothing, DESC_ERROR, RSVD_SEEN  sends nothing, DESC_ERROR. P is left as it was
is empty                                             ends the symbol, RSVD_SEEN            ends the symbol. Nothing else happens
meets an output stall at the boundary or in the gap  no effect                             no effect. The walk holds P during the stall
===================================================  ====================================  =======================================================================

The running phase never passes from one symbol to the next, since the first segment sent in every symbol reloads, and after a core reset the next segment sent reloads too. A continued segment must follow the ordering rules above like any other, or it is malformed.

STATUS.RSVD_SEEN differs between the revisions. In revision A it is set when the ramp takes a descriptor with bit 63 set, whatever else the descriptor holds (a segment, a malformed descriptor or an empty one). The ramp takes a descriptor when its walk reaches it, which can be long after ``desc_ready`` accepted it, and a descriptor still queued when the core is reset sets nothing. In revision B bit 63 is an ordinary field, so it sets no status bit, and no other descriptor bit is watched (bits 62:60 are ignored in both revisions). RSVD_SEEN is therefore never set in revision B and reads 0, and writing 1 to it has no effect.

Output
------

Each beat carries one bin. The beats of a symbol are in ascending bin order, segment by segment. ``m_axis_tuser`` gives the bin, the segment's number within the symbol (counted from 0, modulo 16, descriptors that send nothing included), the symbol's block exponent E and its channel. The true spectrum is the beat's value times 2^E. ``m_axis_tlast`` is set on the last beat of a segment whose descriptor has the last bit.

Throughput
----------

In steady state, with input at the full rate and the output always ready, a symbol of 2048 walked bins takes at most 4,700 cycles of ``clk`` with ``NUM_CMUL`` = 2, the built value (3,300 with 3). The number is measured from the first output beat of one symbol to the first output beat of the next.

Registers
---------

Addresses are byte addresses. Every access takes wait states, since every register and table is held in the core clock domain. An access to an address not listed below ends with PSLVERR and has no effect.

==============  ==========  ======  =================================================================
address         name        access  function
==============  ==========  ======  =================================================================
0x000           CTRL        rw      bit 0 RUN: the window may start symbols
0x004           STATUS      r/w1c   bit 0 IDLE (read only), bit 1 RSVD_SEEN (0 in revision B), bit 2 DESC_ERROR, bit 3 SOS_ERROR
0x040 + 4 c     CHANNEL c   rw      channel c settings, c = 0 to 5
0x400 - 0x7fc   RC          rw      raised-cosine table, entry (address - 0x400) / 4
0x800 - 0xbfc   TWIDDLE     rw      twiddle tables, entry (address - 0x800) / 4
0xc00 - 0xffc   SINE        rw      sine table, entry (address - 0xc00) / 4
==============  ==========  ======  =================================================================

All register bits reset to 0, except STATUS.IDLE, which always shows the state of the core. Unused bits read 0 and ignore writes.

CHANNEL c

=======  =========  ==================================================================
bits     field      meaning
=======  =========  ==================================================================
9:0      prefix     prefix length P in samples, even
17:10    rolloff    roll-off length R in samples, even, at most 224 and at most P
25:18    rc_base    first raised-cosine table entry of the channel's weights
26       window     1 weights the head onto the tail, 0 drops it
27       enable     1 accepts the channel's symbols
=======  =========  ==================================================================

STATUS.IDLE is 1 when no symbol is anywhere in the core: the window is between symbols, no buffer holds a symbol and no beat waits at the output. The sticky bits are cleared by writing 1. RSVD_SEEN (revision A only), DESC_ERROR and SOS_ERROR are set as described above.

Tables
------

============  ==========================================================================
table         entry i
============  ==========================================================================
RC            bits 15:0 weight of head sample 2i, bits 31:16 of head sample 2i + 1 (unsigned, 32768 is 1.0)
TWIDDLE       bits 15:0 ``round(32767 sin(2 pi i / 2048))``, bits 31:16 ``round(32767 cos(2 pi i / 2048))``
SINE          same format and contents as TWIDDLE
============  ==========================================================================

The twiddle and sine tables hold one octant, and the core folds the other seven from it, so software writes the contents shown. A channel with R = 224 uses 112 RC entries from its rc_base. One write to TWIDDLE fills all three twiddle tables, and a read returns the entry of the first. The tables have no defined content after power-up and keep their content through either reset.

A table can be read or written only while the core is stopped: CTRL.RUN is 0 and STATUS.IDLE is 1. An access to a table at any other time ends with PSLVERR and has no effect.

Clock domains and resets
------------------------

The core and the registers are clocked apart. Every APB access is carried to the core by a handshake through synchronizers, and the core performs it. An access takes about five cycles of ``apb_pclk``. ``apb_pclk`` may stop between accesses, but not while a reset is asserted.

Core reset alone (``rst_n`` low, ``apb_presetn`` high):

- Every register (CTRL, STATUS, CHANNEL) returns to 0 at the first rising edge of ``clk`` while ``rst_n`` is low. Symbols in the window, buffers, engine and ramp are dropped, and the descriptor queue is emptied. The tables keep their content.
- ``s_axis_tready``, ``desc_ready`` and ``m_axis_tvalid`` are 0 from that edge until the reset has been released for two cycles of ``clk``, and no transfer is accepted or sent in that time.
- Every APB access that starts while the core is in reset, or within four cycles of ``apb_pclk`` after the release, ends after at most one wait state with PSLVERR and no effect. An access that starts on the fifth rising edge of ``apb_pclk`` after the release may end either way, and later ones are performed. An access in progress when ``rst_n`` falls ends with PSLVERR and may or may not have taken effect, except that one that the fall meets in its last two cycles of ``apb_pclk`` may end normally, having taken effect before the reset.

APB reset alone (``apb_presetn`` low, ``rst_n`` high):

- The APB port drives ``apb_pready`` and ``apb_pslverr`` low and ignores every access.
- The core keeps running with its registers and state unchanged. An access in progress when the reset falls may or may not take effect.
- After the release, accesses that start within four cycles of ``apb_pclk`` end with PSLVERR and no effect. An access that starts on the fifth rising edge of ``apb_pclk`` after the release may end either way, and later ones are performed.

In each case the handshake between the two sides is cleared at both ends while either reset is asserted, so no access is lost without an error, repeated or invented. Each reset must be held low for at least two cycles of ``apb_pclk`` for both ends to clear.

Requests that meet
------------------

=============================================================  ===============================================================
case                                                           outcome
=============================================================  ===============================================================
table access while the core runs                               PSLVERR, no effect
CHANNEL write while a symbol of that channel is in the window  the symbol keeps the settings it started with, the next one takes the new ones
CTRL.RUN cleared inside a symbol                               the symbol is completed, the next one waits
reload and unload of one buffer                                the body of the next symbol is written only after the last read of the unload
descriptor before its symbol's unload                          waits in the queue
descriptor during its symbol's unload                          the walk waits for it, then goes on
descriptor after the unload it belonged to                     impossible: the unload does not end without its last descriptor
symbol start inside a symbol                                   ignored, SOS_ERROR
symbol start for a disabled channel                            the symbol is dropped, no error
beat between symbols without symbol start                      dropped, SOS_ERROR
transfer offered while the logic behind the port is in reset   not accepted (ready low, valid low)
first access after a reset ends                                as listed under the resets above
two events setting a sticky bit in one cycle with a clear      the set wins
=============================================================  ===============================================================
