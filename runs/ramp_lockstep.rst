Phase ramp lockstep comparison
==============================

The restructured phase ramp (``rtl/ramp/phase_ramp.v``) stalls its loop, sine read, rotator and unload reads on a registered copy of the output stall. A one-entry skid at the east edge catches the step taken in the first cycle of a stall, and one-deep pending flops commit that step's pop, unload end, RSVD_SEEN and DESC_ERROR pulses in the cycle in which the output moves again. The first version (``tests/reference/phase_ramp.v``) holds its whole pipeline on ``m_axis_tready`` from the pin. Both have the same module name and ports, so we build the simulation twice, once with each, drive both builds with the same seeded stimulus and compare a trace of every port, cycle by cycle.

The comparison is run with::

    make lockstep

It builds four Verilator simulations under ``build/lockstep``, runs each seed on the two builds of a level and stops at the first trace pair that differs, printing the cycle and the ports that differ. Each run must also pass its own checks, so a pair of runs that agree on a wrong answer still fails.

Levels
------

We compare at two levels.

- Unit level: ``desc_queue`` and ``phase_ramp`` with a behavioral buffer in ``tests/unit/ramp/ramp_tb.sv``. The buffer model returns ``unload_data`` three advances after the request and makes each symbol DONE a random 0 to 40 cycles after the previous ``unload_done``. Each seed is 8 runs of 8 symbols from ``tests/unit/ramp/make_vectors.py``. Odd seeds use mostly short segments, gaps, empty and malformed descriptors. Every output beat is checked against the reference model's ramp. About 40% of the runs are cut by a core reset at a random beat, which is often chosen inside a stall.
- Top level: the whole ``rxfft`` from the design's file list with the ramp file swapped, in ``tests/lockstep/rxfft_lockstep_tb.sv``. Seed n runs case n of ``tests/cases`` (seven cases in turn) with random gaps on the sample and descriptor streams and reads of STATUS over APB during traffic. Every third seed resets the core in mid-traffic and runs the case again from the start. Output beats are checked against the case's expected beats and STATUS at the end against its expected bits.

The unit trace holds the descriptor port, the output port, the queue head and pop, ``unload_ready`` with its exponent and channel, ``unload_done``, the table bus, ``ramp_idle``, ``rsvd_seen`` and ``desc_error``. The unload request (``unload_advance``, ``unload_read``, ``unload_bin``) and ``unload_data`` are left out, because the restructured ramp moves them a cycle early in a stall by design, and the buffer keeps them inside the block. ``sine_table_rdata`` is written only where the specification defines it, from the third cycle after a read request until the next request. The top trace holds every port of ``rxfft`` (clock inputs aside), ``s_axis_tready``, ``desc_ready`` and ``apb_prdata`` included.

Stall patterns
--------------

The output sink changes its pattern every 100 to 3,000 cycles.

=================  ==================================================================
pattern            ``m_axis_tready``
=================  ==================================================================
always ready       1
random             1 with probability 1/2, or 7/8
long stalls        stalls of 10 to 80 cycles (unit) or 10 to 210 cycles (top)
short stalls       stalls of one and two cycles, often back to back
reactive (unit)    a stall after a pop, an ``unload_done`` or a last beat
targeted           a stall that starts in the cycle in which the loop's next step is
                   a segment start, a symbol end, a gap bin, a pop, a drop, the unload
                   end, or a wait for a descriptor
=================  ==================================================================

The targeted pattern reads the ramp's plan registers, which differ between the two designs during a stall. It reads them only when the last cycle advanced, where both designs hold the same state, so the stimulus stays the same in both builds. At a symbol end or an unload end the top-level harness sometimes stalls for up to 4,000 cycles, so that the next buffer turns DONE inside the stall. One descriptor mode of the top-level harness offers descriptors only while the output is stalled.

Results
-------

The results are from ``make lockstep`` at commit d049c5c (3 min 24 s with four threads). The first run, before the engine read its third twiddle table, compared 3,031,584 cycles at the top level with the same result. The unit level does not contain the engine and compared the same cycles both times.

=====  =====  ==================  ===========================================
level  runs   cycles compared     result
=====  =====  ==================  ===========================================
unit   42     2,037,265           equal, every run passes its own checks
top    42     3,324,806           equal, every run passes its own checks
=====  =====  ==================  ===========================================

::

    unit seed_42: MATCH 59131 cycles
    ...
    top seed_42_workload: MATCH 113711 cycles
    LOCKSTEP PASS: 5362071 cycles compared

The unit runs completed 1,752 symbols with 755,482 checked beats, and 117 runs were cut by a reset. The top runs include 14 core resets in mid-traffic, 5 of them inside a stall.

Each stall is classified in its first cycle by the step that the loop takes next. The counts are summed over the reference runs:

=========================================  =======  =====
case                                       unit     top
=========================================  =======  =====
stalls                                     87,779   39,187
single-cycle stalls                        43,509
stall right after a stall                  29,870   83
next step starts a segment (reload)        1,702    3
next step ends a symbol                    225      44
next step is a gap bin                     1,783    191
loop on a segment's last bin               2,013    74
next step pops the queue                   2,086    11
next step drops a malformed descriptor     143
next step commits the unload end           181      43
loop waiting for a descriptor              864
descriptor accepted during a stall         4,433
queue head arrives during a stall          417      2
buffer turns DONE during a stall           86       0
reset during a stall                       21       5
sample accepted during a stall                      15,099
=========================================  =======  =====

The unit level reaches every case hundreds of times. The top level reaches the boundary cases less often, because a waiting walk drains the output and a stall needs a valid beat, and a buffer never turned DONE inside a top-level stall because the engine is ahead of the unload.

Deliberate faults
-----------------

To show that the comparison fails, three broken copies of the restructured ramp were built outside the repository and run with ``-d``. The first drops the pending pop (``queue_pop = advance & run & refill``), the second the pending unload end, and the third holds the input registers on the registered stall instead of loading them every cycle.

=================================  ==========================================  ==================================================
fault                              unit level                                  top level
=================================  ==========================================  ==================================================
no pending pop                     cycle 4,535, ``queue_pop`` 1 against 0      cycle 49,179, ``desc_ready`` 1 against 0
no pending unload end              cycle 14,455, ``unload_done`` 1 against 0   cycle 51,558, ``s_axis_tready`` 1 against 0
input registers held on the stall  cycle 11,371, ``queue_pop`` 1 against 0     seed 11, cycle 61,634, ``m_axis_tvalid`` 1 against 0
=================================  ==========================================  ==================================================

::

    top seed_4_segments: MISMATCH first differing cycle 49179 (line 49181)
      desc_ready: reference 1, design 0
    LOCKSTEP FAIL

The first two faults are the failing cases of review R3: without the pending flops, ``desc_ready`` and ``s_axis_tready`` move away from the first version. In the first top-level harness the third fault went through all 24 seeds, because no descriptor reached the ramp inside a stall. We added the descriptor mode that offers only during stalls and the long stalls at symbol ends, and the fault then failed at seed 11. After the faults, the unchanged design was run again with the command above.

Not covered
-----------

- An APB reset alone, ``test_mode`` and ``scan_en`` are not exercised, since the ramp does not see them apart from its clock gate. The clock gate is checked by the unit test instead, which compares the port traces with the gate working and held open (``tests/unit/ramp/run.sh``, 8 seeds, equal).
- The comparison is on RTL only. Gate-level netlists of the two versions are not compared.
- Revision B is compared on seeds 1 to 6 only (below), not on the 42 seeds of revision A.

Revision B
----------

``eco/continue.patch`` makes the same continue change and the same RSVD_SEEN removal in the first version of the ramp (``tests/reference/phase_ramp.v``), and gives the top-level lockstep bench a revision switch that reads each case's revision B results. ``make revb-units`` runs the comparison in the patched copy on seeds 1 to 6 (commit 3a8c8e7): 277,173 cycles at the unit level, with 293 stalls starting just before a segment start, and 482,376 at the top level, all equal. The top level reaches such a stall only three times.

The check was seen to fail twice. With the reference left at revision A, unit seed 1 differs at cycle 2,290 (``rsvd_seen`` 1 against 0). With the RSVD_SEEN removal but revision A's reload in the reference, unit seed 1 differs at cycle 2,299 on ``m_axis_tdata`` and top seed 3 (``continue_limits``) at cycle 47,248.
