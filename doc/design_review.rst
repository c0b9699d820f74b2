Design review
=============

The plan was reviewed before design work by working concrete cases through it: ordinary operation, limits, errors and mode changes, and the area, timing, power and IR budgets. Each row below is a fault that was shown by a failing case, with the fix that the specification now carries and the testbench run or flow run that must show the fix holds. Runs of the testbench are named by their ``+test`` argument.

First review
------------

===  ============================================================  ========  ====================================================  =========================================
Row  Failing case                                                  Severity  Fix                                                   Test or run
===  ============================================================  ========  ====================================================  =========================================
R1   Units gated off while idle miss their reset. The gain         high      Resets act on asynchronous reset pins. The            ``idle_resets``, ``core_reset``
     recurrence is not reloaded at line start, so a line that                gain-match gate opens on the line-start strobe and
     ends with g = 1.6 starts the next line's first substitution             loads unity gain. The bypass delay is clocked under
     from 1.6. The bypass delay, gated with the gain match, loses            the output unit's gate for every pixel.
     unflagged pixels.
R2   With no unflagged same-color neighbor the reference was a     high      The reference is the mean of the unflagged            ``workload_full``, ``workload_partial``
     tile mean of count 0, so the gain was 0/0 or read an                    neighbors, or of all neighbors when none is
     unwritten SRAM.                                                         unflagged. Tile statistics no longer feed the gain.
R3   Statistics accumulated row y while the reader worked on row   medium    Statistics are a software output only, in tiles of 8  ``statistics``
     y-2, and a 16-row tile needed a 26-bit sum and a 7-bit                  rows (25-bit sum, 6-bit count), with a valid bit and
     count in 32 bits.                                                       a status field per bank.
R4   A one-clock core event that starts on a core edge without     medium    Core-to-axi events are held for two core clocks.      ``events``
     an axi edge is never seen, and a one-clock axi strobe acts              Axi-to-core requests are toggles that act once.
     twice in the core domain. STA and the crossing check pass.
R5   A settings update of about 0.8 us straddles a frame start,    medium    Holding registers are copied together at the first    ``registers``
     so a frame runs on half-old exposure ratios.                            frame start after a commit. A write in the
                                                                             frame-start clock counts for the next frame.
R6   With only the core in reset, a statistics read was accepted   high      Statistics reads are not accepted during a core       ``core_reset``
     and never answered or answered with stale data.                         reset. Register accesses are served.
R7   A static bist_en cannot meet the datasheet's rule of idle     high      A sequencer blocks the functional enables, waits one  ``bist``, assertion ``bist_switch_quiet``
     enables one clock around every change of A_BIST_EN.                     idle clock, raises A_BIST_EN from a flop, waits       in each SRAM wrapper
                                                                             another and starts. The exit mirrors it.
R8   About 1,600 flop clocks per cycle on the every-pixel path     high      Neighbor rows are fetched and written only around     power of ``workload_full``,
     against 1,300 to 1,500 in the gain match gave partial load              flagged centres, the scaled maximum only for flagged  ``workload_partial``, ``workload_idle``
     at an estimated 52 to 57 % of full load.                                pixels, and the every-pixel path is budgeted at 40 %  on the placed netlist
                                                                             of full-load power.
R9   March C- on all ten SRAMs at once draws about 78 mW, about    medium    BIST runs in three groups of at most four SRAMs.      BIST power from the ``bist`` run against
     twice the full-load power for which the grid is sized.                                                                        full load
R10  The core_clk tree reaches the north-west bands 1.5 to 2 ns    medium    The axi_clk tree is balanced to the core_clk tree     clock report after the tree, hold-buffer
     later than the axi_clk tree reaches its sinks, so axi-to-               within 0.2 ns of mean sink arrival.                   count in each run, ``make clock-balance``
     core paths miss hold by 1 to 2 ns.                                                                                            on the routed layout
===  ============================================================  ========  ====================================================  =========================================

Second review
-------------

These cases came from a second reading of the plan against the requirements. Each held for the plan, and the specification now settles it.

===  ============================================================  ========  ====================================================  ==================================
Row  Failing case                                                  Severity  Fix                                                   Test or run
===  ============================================================  ========  ====================================================  ==================================
S1   After a core reset the shadow settings are cleared but no     high      The first frame start after a reset of either domain  ``idle_resets``, ``axi_reset``
     commit is pending, so frames run on reset values while the              copies the register file to the shadow settings
     registers read the configured ones. After an axi reset the              without a commit (``COMMIT.PENDING`` resets to 1).
     old settings stay in use while the registers read reset
     values.
S2   A statistics read accepted before a core reset or BIST has    medium    It completes with SLVERR and zero data, and reads     ``core_reset``, ``bist``
     no defined end, and BIST does not stop new statistics reads.            of the statistics window are not accepted during
                                                                             BIST either.
S3   bist_en starts a core-clock sequencer but is held by case     medium    bist_en is an axi_clk input with an 8.7 ns budget,    timing in mode ``bist``
     analysis in every mode, so its edge is never timed.                     captured by one ungated flop. The bist mode holds
                                                                             no case analysis on it.
S4   Asserting one reset alone changes the outputs of its flops    medium    Flops whose outputs enter the other domain are        timing of the reset inputs in mode
     into the running domain on paths that no recovery check                 reset synchronously through their data inputs.        ``func``, runs ``core_reset`` and
     covers.                                                                 Core-side ones run on the ungated clock. Core clock   ``axi_reset``
                                                                             gates open during reset through a register that
                                                                             samples the reset, because core_rst_n arrives too
                                                                             late for a gate enable.
S5   Only the first row of a tile row wrote without reading, so    medium    The first two rows of each tile row write without     ``statistics``
     the channels of the second row added onto the entry of two              reading.
     tile rows before (a Gb count of 64, wrapping to 0).
===  ============================================================  ========  ====================================================  ==================================

Power review
------------

The changes of release 1.1 to what the every-pixel units store and compute (``runs/power_attempt5.rst``, ``runs/power_attempt6.rst``) were reviewed against the requirements before their RTL landed. The released and the changed RTL were simulated side by side, with a comparison bench that is not in the repository, and compared at every port, at the estimator result and at every line-buffer SRAM pin in every clock, over about 6 million clocks of ordinary, malformed and reset traffic, with BIST in mid-frame. Two differences were found, both in rows of faulty frames whose data the specification leaves free (Output of a faulty frame).

===  ============================================================  ========  ====================================================  ==================================
Row  Failing case                                                  Severity  Fix                                                   Test or run
===  ============================================================  ========  ====================================================  ==================================
P1   A frame start one clock after the request of an even-word     low       None. The word belongs to a row with EARLY_START or   ``malformed``, ``frame_edges``;
     write to line 0 reaches the word register of ``lb0a`` before            SHORT_LINE, which only free rows read, and the        the side-by-side comparison of the
     the macro takes the write, so the word holds the new frame's            next well-formed frame writes every word before it    review
     pixel in its low half. With a short first row the word is               reads it. The line buffer's comment says so.
     later read as a centre, and 13 pixels of that row differ.
P2   ``LFM_ENABLE`` is sampled one stage earlier in the            low       None. Only pixels of a frame cut short by             ``malformed``; the side-by-side
     estimator. When a commit that sets it is copied at an                   EARLY_START see it, only when the frame start comes   comparison of the review
     EARLY_START, a pixel of the old frame still in flight is not            so soon that their row is free, and a well-formed
     flagged where the released RTL flagged it.                              frame start has no pixel in flight.
===  ============================================================  ========  ====================================================  ==================================

Found sound in the same review: the register file's status registers behind their stage gate, read as zero during ``reset_open``, give the released values clock by clock for core resets of one and more clocks; every new gate opens in every clock in which its registers change and takes ``test_mode``; the counted column and row equal the carried ones, because input rows are consecutive and a core reset or BIST forces a frame start; the estimator keeps six stages; the four-state check passes on the changed RTL. Not covered by the review: static timing, scan, gate-level simulation and mutants, which the sign-off run covers.

Release 1.2 review
------------------

Output framing was moved out of the row sequencer of ``lfm_frame_timing`` into a context of its own (``output_count``, ``output_first``, ``output_last``), and flush rows take their width and row number from registers loaded at the last input row. The change was reviewed against the requirements and the specification before it landed, by reading the RTL and by simulating frames sent back to back at 32 x 4 and 1920 x 4, frame starts from two clocks before to 40 clocks after the launch of the last flush row, width changes between frames, frames of one row, and core resets of one clock at the launch, at the output load and just before the next frame start. In each the new frame was exact and the old frame's rows, TLAST and FRAME_DONE were as specified.

===  ============================================================  ========  ====================================================  ==================================
Row  Failing case                                                  Severity  Fix                                                   Test or run
===  ============================================================  ========  ====================================================  ==================================
N1   A 256 x 4 frame at ``LINE_PERIOD`` 320 is followed by a       low       The specification states the cut (Pixel timing and    ``malformed`` part 6
     16 x 4 frame at ``LINE_PERIOD`` 80 whose TUSER comes 0, 1               latency, Output of a faulty frame). A sink frames
     or 5 clocks after the launch of the old frame's last flush              such a row by the TUSER of the next one.
     row. That row leaves 160 to 165 pixels without TLAST, and
     the next row starts with TUSER in the next clock. A sink
     that frames rows on TLAST alone joins the two rows.
N2   The change adds two stage gates and 35 flops in the frame     low       None in the RTL. Release 1.2's layout has 193 stage   release 1.2 layout: ``make
     timing, and ``output_count`` counts on every output clock.              gates, and the frame timing draws 0.96 % of full      own-checks`` (``clock-gates``,
     The clock-tree table and the frame timing's power budget                load at partial load against its budget of 0.7 %,     ``power``), ``signoff/pending``
     were written for release 1.1.                                           which ``unit_power_budgets`` lists.
===  ============================================================  ========  ====================================================  ==================================

Found sound in the same review: every new register is clocked in each clock in which it changes, including the clock after a reset and BIST, because ``output_count`` is nonzero only while ``row_run`` holds the unit gate open; ``row_last`` gives exactly one FRAME_DONE for each last flush row, cut or not; ``win_frame_start`` samples ``upper_source`` before a later launch can change it; ``frame_active``, now cleared only by a core reset or BIST, lets no unaccepted pixel launch a row. The line buffer and window still decode an old row with the new frame's ``FRAME_WIDTH`` after a frame start, which changes only that row's pixels, which are free. Not covered by the review: BIST entry and exit in the launch and load clocks (read, not simulated), a frame start inside an input row, a full 1920 x 1536 frame, gate-level simulation, timing and power.

Release 1.3 review
------------------

The output framing of ``lfm_frame_timing`` follows the row phase again, as in release 1.1. A row that is still leaving when the next row is launched moves the count of its remaining pixels into ``output_count``, which counts down only until the next row's first pixel replaces it. The output and window framing registers sit behind ``u_output_gate``, which opens around row starts, row ends, launches and cuts and stays closed while a row leaves. The outputs of the unit are those of release 1.2 in every clock at every ``FRAME_WIDTH`` but 0, whose output is free. At a ``FRAME_WIDTH`` of 0 a row's output does not end until the next row's output begins, because ``output_end`` compares ``row_phase`` for equality with ``row_width + OUTPUT_LEAD - 1``, a phase that lies before the row's first output clock, so ``m_axis_tvalid`` stays high from that clock until the next row's output, BIST or a core reset. Release 1.2 sends no pixel for such a row. The change was reviewed by reading it against the release 1.2 module and by a simulation outside the repository, in which both modules took the same random row starts, frame starts, settings, BIST and core resets for three runs of 2 million clocks each, at widths of 1 to 40 pixels, heights of 1 to 7 rows and line periods of 3 to 72 clocks. About 165,000 of those clocks had a held row. No output of the two modules differed. The same simulation with the held count set one lower differed in 9,020 clocks. Three more runs of 2 million clocks with widths of 0 to 40 showed no difference before the first row of width 0 and differed in about 50,000 clocks each after it.

Found sound in the same review: ``output_count`` is loaded only while a row leaves, so a launch in the clock of a row's last pixel leaves nothing held, exactly as the count of release 1.2 reached zero there; every clock in which an output or window framing register changes opens ``u_output_gate``, and ``u_unit_gate`` is open in each of them, since ``row_run`` holds from a launch until one clock after the last pixel of the row; the remaining count fits 11 bits for every width. No failing case was found. Not covered by the review: gate-level simulation, timing and power, which the release's sign-off run and own checks cover.

