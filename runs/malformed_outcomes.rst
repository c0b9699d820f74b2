Faulty frames and settings out of range
=======================================

Release 1.1 specified which ``STATUS`` bit each input fault sets, but left the output of a frame with a fault free, said nothing of a gap in ``s_axis_tvalid`` beyond that, and gave no outcome for ``FRAME_WIDTH``, ``FRAME_HEIGHT`` or ``LINE_PERIOD`` outside their ranges or for ``GAIN_MIN`` above ``GAIN_MAX``. The mutant score was 23 of 30 with seven survivors. The specification now states these outcomes (Malformed input, Output of a faulty frame, Settings out of range), the model gives them (``faulty_rows`` in ``model/lfm_model.py``, and the clamp order that it already had), and a second part of the ``malformed`` run checks them at the ports. The RTL did not change, so no release was made.

Behaviour of the release RTL
----------------------------

Before the specification was written, the release 1.1 RTL was driven with a copy of the testbench that prints every output pixel and register read, outside the repository, and each output row was compared with the model of the frame as it was meant to be sent. Frames were 16 columns by 12 rows at 80 clocks a line unless stated.

==============================================  ================================================================
Case                                            Seen
==============================================  ================================================================
row 5 ends at column 8                          output row 5 differs (columns 0 to 3 and 8 to 15), every other
                                                row exact, every row on time
rows 1 and 10 end at column 5                   rows 1, 10 and five columns of row 8 differ
gaps of 3 to 60 clocks inside row 5             every row exact
gaps of 40 clocks in rows 5 and 8, every pixel  rows 3 and 6 differ from the column after the gap
flagged
row 5 with pixels past column 15                every row exact
pixels without TUSER in both flush rows         every row exact, ``MISSING_START``
frame start at a line start after 7 rows        rows 0 to 4 exact, no other row of the old frame
frame start in row 6 at column 7                rows 0 to 3 exact, row 4 on time with other data
frame start in the first flush row              rows 0 to 10 exact, row 11 never leaves
``GAIN_MIN`` 0x3000, ``GAIN_MAX`` 0x0800        exact, every pixel flagged
width 17, 19, 8 or 2, height 1, 2, 3, 5 or 7,   output differs from the model in data, row count or timing; the
lines 24 to 40 clocks apart at width 16,        next 16 x 4 frame on settings within range is exact in every case
width 2046, height 1540
height 1 after a core reset                     no output row, no ``FRAME_DONE``, next frame start not early
==============================================  ================================================================

The first long-line case sent a TLAST at column 16 and two more pixels, which start a row of their own, so it was a long and a short line at once. It was repeated with one long line. No case hung the block, lost the next frame or needed a reset, so there was no defect to fix in the RTL.

Second part of the malformed run
--------------------------------

``malformed_part2`` is written by ``model/make_cases.py`` and runs after the first part, from both resets. It holds short rows 0, 5 and 11, long rows 4 and 11, gaps in rows 2, 6 and 9 (row 9 with a gap before every pixel), pixels without TUSER in the first flush row and after the frame, frame starts at a line start after 7 rows, inside rows 6 and 2 and in the first flush row, a frame with ``GAIN_MIN`` above ``GAIN_MAX``, widths 17 and 8, heights 5 and 2 and lines 40 clocks apart each followed by a frame on good settings, and a one-row frame as the first frame after a core reset. Each faulty frame is followed by ``STATUS`` and ``FRAME_COUNT`` reads and an exact frame. The part has 45,534 clocks, 5,920 expected pixels (1,888 of them at a stated clock, 256 with free data) and 287 commands, and the whole ``malformed`` run takes about 1 s.

Seen to fail
------------

Each check of the part was run once on a bad input, on copies of the case files with the bench of a0bc7a4.

===============================================  ==================================================================
Bad input                                        Result
===============================================  ==================================================================
a data bit of an exact row                       fails: ``output at clock 15586: expected 930568 ... seen 930560``
TLAST, TUSER of a free row                       fails: ``user 0 last 0, expected 0 1 (data free)``
the clock of an exact pixel, of a free pixel     fails at the pixel
a free row, an exact row left out                fails: output at an unexpected clock
a data bit of a free row                         passes, as it must
an exact row marked free                         passes, as it must
each file of the second part removed             fails: ``no second part`` or ``case files ... incomplete``
mutant 19 (``window_busy`` after reset)          fails: ``read of 00c: 00000006, expected 00000000``
===============================================  ==================================================================

The diff of the testbench, the case files and the generator against release 1.1 was read in full in two readings, first up to the first version of the second part and then the changes after it up to 305b00a. Every file of ``tests/cases`` at 7b1914a is byte-identical at 305b00a, the generator writes them again byte for byte, and all twelve runs of the release bench and of the new one print the same results apart from the second part. No check was removed or loosened. The first reading found six weak points, and each was fixed: the part could be skipped when its meta file was missing, a missing data file left the first part's data in place, the one-row frame's output was not checked, the first part's figure flags were judged with the second part's, a comment, and the count of pixels checked at a stated clock. The second reading found the fixes in place and three small points (a comment, a misleading second message when the first part has already failed, and the quiet-bus flag refused in a second part), which a0bc7a4 changed. A third reading of that change, by the code alone, found no check loosened that release 1.1 had: the quiet-bus flag, now allowed in a second part, is read every clock from the part's own files, and the rule on second-part flags did not exist in release 1.1. It also found the new comment on the flags too broad, and the comment was worded again after the sign-off run below, with no change to the code.

Mutant survivors
----------------

Three attempts were made, each different:

1. The specified outcomes with their tests, above. They catch mutant 19, which sets ``window_busy`` in the clock after a core reset, through the one-row frame: the next frame start then sets ``EARLY_START``.
2. A test aimed at mutant 6, a row launch in the first BIST clock: BIST entered at 18 offsets from 12 clocks before to 5 clocks after a row start, compared with the unmutated block. No output or read changed.
3. A test aimed at mutant 25, the inverted ``write_drain`` term: short rows 5 and 1 each followed by a core reset 0 to 12 clocks after TLAST and by frames with short rows in the same line buffer. Only a reset 12 clocks after row 1 changed outputs, in free rows of the next frame's short row.

The proof logs of the mutant check were read for every survivor. In the release 1.1 run all seven (6, 12, 19, 24, 25, 26, 32) ended with ``Networks are not equivalent`` and a counterexample, in frame 3, 1, 5, 17, 0, 0 and 0. In the run on a0bc7a4 below, the proofs of 6, 12, 25, 26 and 32 ended the same way, and the proof of 24 ended undecided::

    No output failed in 7 frames.  Time =     0.12 sec
    Reached limit on the number of timeframes (8).

The check's setting for a large design was tried once for it: ``signoff run signoff/enshi_lfm.toml --only design,mutants -j 8`` with ``patience = 16`` in place of 4, in a working copy of a0bc7a4, took 3 min 44 s (the mutant check 222 s against 426 s in the full run beside gatesim) and gave the same 24 of 30 with the same survivors. Its proof commands kept ``prlimit --cpu=20`` and the proof of 24 stopped at the same limit of 8 time frames, which the setting does not change, so the setting was not kept. The answer for each survivor is in ``doc/verification.rst`` (Mutant survivors).

Sign-off run
------------

``signoff run signoff/enshi_lfm.toml --only design,bench,gatesim,coverage,mutants -j 8`` ran on a0bc7a4 with ``build/flow`` taken from the clean-checkout ``make signoff`` of 7b1914a, so that gatesim used release 1.1's synthesized netlist (``1_2_yosys.v``) and final database. It took 7 min and ended SIGNOFF PARTIAL with only the mutant score open. The twelve runs simulate for 11.8 s together against 9.7 s in the release 1.1 run, within the bench's 40 s:

============  =========================================================  ==============================
Check         Result                                                     Release 1.1 run
============  =========================================================  ==============================
design        14 of 14                                                   14 of 14
bench         17 of 17, the 12 runs pass                                 17 of 17
gatesim       24 of 24, every run on both netlists, 346 s                24 of 24
coverage      lines 98.69 %, branches 98.05 %                            98.69 %, 98.05 %
mutants       24 of 30 in the all draw (80 %), open; control 17 of 20    23 of 30 (76.7 %); 17 of 20
============  =========================================================  ==============================

The mutant score stays in ``signoff/pending`` with this figure.
