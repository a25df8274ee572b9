Reference model checks
======================

The reference model (``model/rxfft_model.py``) is written from the specification's arithmetic and the interface note. It is the definition against which the RTL is judged, so we check it three ways: against floating point, exhaustively on the buffer addressing, and by regenerating the committed vectors. All runs use Python 3.11 and numpy 2.4.

Transform against floating point
--------------------------------

``python3 model/rxfft_model.py`` transforms 24 blocks of Gaussian samples at eight levels, scales the bins by 2^E and compares them with ``numpy.fft.fft`` of the same integers. It also compares the octant fold with the cosine and sine of all 2048 angles, and one full walk of the ramp with a floating-point rotation. It exits non-zero when the transform error is above -60 dB, the fold is off by more than half an LSB or the ramp error is above -55 dB.

============  ===  ===  ====================
level (dBFS)  g    E    error (dB, 3 blocks)
============  ===  ===  ====================
-3            15   8    -65.3 to -65.9
-6            15   8    -63.3 to -63.6
-9            15   7-8  -64.5 to -65.2
-12           15   7    -62.5
-15           14   6-7  -64.1 to -65.2
-18           14   6    -62.3 to -62.5
-21           13   5    -63.0 to -65.1
-24           13   5    -62.1 to -62.3
============  ===  ===  ====================

::

    transform: worst error -62.1 dB
    octant fold: worst error 0.499 LSB over 2048 angles
    ramp rotation: error -61.0 dB (11-bit angle)
    MODEL PASS

The error is set by the block floating point. The shift of each radix-4 pass allows for a growth of four while random data grows by two, so the working level sits about 12 dB under the 2^14 bound and every rounding costs a little. The ramp's error comes from the 11-bit angle (half a step is 0.09 degrees). The model also raises an error if any engine result leaves 16 bits, which the specification rules out. No vector raised it, including the full-scale cases.

As an end-to-end check, the generator measures the error vector of the workload's output against the QAM-16 symbols it sent, after the window, transform and phase ramp. It is -34.7 dB with the -47 dBFS noise that the workload adds, and -58.7 dB for one noise-free symbol, so the phase ramp removes the timing offset that the descriptors describe.

Buffer addressing
-----------------

``python3 model/check_addressing.py`` enumerates every slot of the six passes as the specification defines them and checks that each slot reads four words in four banks, that its eight samples are exactly its butterflies, that every word is in exactly one slot per pass and that no two words share a bank address. It then runs a full walk of the unload (one bin a cycle in ascending order) against the next symbol's body load, with every sample tagged by symbol and bin, and reports any bin that is read with the wrong tag.

::

    pass slots: 6 passes x 256 slots, four words in four banks, every word once
    pass ownership: load after the last unload read loses no bin
    expected failure: load after each word's first read loses 604 bins, first bin 1024 (word 0, written in cycle 0, read in cycle 1024)
    expected failure: bin 1088 shares word 4 with bin 64, which is rewritten in cycle 769
    ADDRESSING PASS

The second policy, which writes a word once it has been read at all, is the failing case of review R1. The script fails if that policy ever stops losing bins, because the check would then be blind.

To show that the slot check can fail, ``--broken-bank`` drops m[1:0] from the bank sum. The run exits with 1:

::

    FAIL placement: two words share a bank address
    FAIL pass 4: slot words [0, 1, 2, 3] in banks [0, 0, 0, 0]
    FAIL pass 4: slot words [4, 5, 6, 7] in banks [1, 1, 1, 1]
    513 slot and placement failures in all
    ADDRESSING FAIL

Every slot of passes 4 and 5 fails (512 slots), and one placement failure is reported.

Test vectors
------------

``python3 model/gen_cases.py`` writes ``tests/cases``. It runs the model on the files it has just written, so the expected output comes from the same files that the testbench reads. It also runs revision B on every case and stops if the output differs from revision A anywhere but ``split_eco``, or does not differ there.

==========  =======  ===========  ============  ======
case        symbols  input beats  output beats  STATUS
==========  =======  ===========  ============  ======
workload    9        12,096       17,280        0x0
segments    8        8,448        2,106         0x6
window      6        7,137        12,288        0x0
bfp_full    5        5,200        10,240        0x0
bfp_tiny    4        4,160        8,192         0x0
errors      3        4,385        1,093         0x8
split_eco   4        4,288        1,281         0x2
==========  =======  ===========  ============  ======

In ``split_eco`` revision B differs from revision A in 167 beats. ``python3 model/gen_cases.py --check`` regenerates into a temporary folder and compares byte for byte. It passes on the committed vectors. With one ``tlast`` changed in a copy of ``window/expect.txt`` it reports ``window/expect.txt: differs`` and ``CASES FAIL`` and exits with 1.

Not checked
-----------

- The RTL has not been run against these vectors yet.
- The random streams use only ``random.random()``, whose sequence Python keeps across versions. The signals are shaped with numpy's inverse FFT, logarithm and cosine, so a numpy build that rounds differently could, in principle, move an input sample by one LSB and make ``--check`` fail. No such case has been seen.
- The window only saturates with weights above 1.0. Channel 5 of the ``window`` case therefore uses a raised-cosine region scaled by two, and the other regions peak at 1.0.
