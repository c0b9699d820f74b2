Enshi-LFM specification
=======================

Enshi-LFM removes LED flicker from the front sensor's HDR stream in the camera SoC. It sits behind the front sensor's CSI-2 receiver. Each Bayer pixel arrives as four 12-bit sub-captures taken at different exposures. The block normalizes them to one linear scale, flags pixels whose sub-captures disagree by more than a noise model allows, replaces a flagged pixel by its scaled maximum, and matches the level of every replaced pixel to its same-color neighbors with a gain that is smoothed along the line. One pixel enters and one pixel leaves every core clock, and the block never stalls.

The block is one flat level, ``enshi_lfm``, implemented in IHP SG13G2. Ports and registers are specified in ``interface.rst``. This document fixes the function bit-exactly, the timing of the pixel stream, the clocks, resets and modes, and the physical plan.

Frame format
------------

A frame is ``FRAME_WIDTH`` columns by ``FRAME_HEIGHT`` rows, at most 1920 by 1536. Both are even, the width is at least 16 and the height at least 4. At the sensor's timing a line takes 2400 clocks of 115.2 MHz and a frame 1600 lines, so a 1920 x 1536 frame leaves 480 clocks of horizontal and 64 lines of vertical blanking.

The pixels of one line arrive on consecutive clocks. Row ``y`` of a frame starts on the clock of its first pixel. The first pixel of a frame carries TUSER, and the last pixel of every line carries TLAST. Lines start ``LINE_PERIOD`` clocks apart (2400 at the sensor's timing), and the next frame starts no earlier than three line periods after the start of the last line of the previous frame. Input that breaks these rules is handled as described under `Malformed input`_.

The color of pixel ``(x, y)`` is the channel ``c = 2 * (y[0] xor CFA_PHASE[1]) + (x[0] xor CFA_PHASE[0])``, so channel 0 is the top-left color of a 2 x 2 cell when ``CFA_PHASE`` is 0.

Pixel function
--------------

All arithmetic is on unsigned integers unless it is called signed. ``>>`` truncates toward minus infinity, ``sat(a, n)`` limits ``a`` to ``2^n - 1`` and ``clamp(a, lo, hi)`` limits it to the range ``lo`` to ``hi``. The registers named in capitals are the shadow copies that apply to the frame (see `Settings and commit`_).

Input normalizer
~~~~~~~~~~~~~~~~

The four sub-captures are ``s_axis_tdata[12i+11:12i]`` for ``i`` from 0 to 3. Each is normalized to a 20-bit linear value::

    d_i = max(c_i - BLACK_i, 0)                 12 bits
    v_i = sat((d_i * RATIO_i) >> 8, 20)         RATIO_i is unsigned 8.8

Sub-frame estimator
~~~~~~~~~~~~~~~~~~~

::

    sum    = v_0 + v_1 + v_2 + v_3              22 bits
    mean   = sum >> 2                           20 bits
    vmax   = max(v_i), vmin = min(v_i)
    spread = vmax - vmin

The noise model is a piecewise-linear curve through 16 points ``NOISE_0`` to ``NOISE_15`` (20 bits each), evenly spaced over the mean, with ``NOISE_16`` taken equal to ``NOISE_15``::

    k      = mean[19:16]
    f      = mean[15:8]
    thr    = NOISE_k + ((NOISE_(k+1) - NOISE_k) * f >> 8)     signed difference and product, 20-bit result
    flag   = LFM_ENABLE and (spread > thr)
    smax   = sat((vmax * SMAX_FACTOR) >> 8, 20)              SMAX_FACTOR is unsigned 4.8
    value  = smax if flag else mean
    margin = sat(|spread - thr| >> 6, 11)

The scaled maximum is formed only for flagged pixels, and its operands hold their value otherwise. The estimator does not carry a pixel's column and row through its stages. It carries a mark of column zero and of row zero, counts the column at its result stage and loads the row only at column zero, which relies on the order that the input capture enforces. The estimator result is the 32-bit word ``{margin[10:0], flag, value[19:0]}``. It is the unit of storage in the line buffers and of the window.

Gain match
~~~~~~~~~~

Only flagged pixels are changed by the gain match. The window has ``W`` columns and five rows around the centre pixel ``(x, y)``, with ``h = (W - 1) / 2``. The plan allows an odd ``W`` from 3 to 9. This implementation uses W = 3, the width that comes nearest to the planned cell count, and its line-buffer read schedule is built for that width (an assertion in the line buffer rejects any other). The same-color neighbors are the positions ``(x + dx, y + dy)`` with ``dy`` in {-2, 0, 2}, ``dx`` even and ``|dx| <= h``, the centre excluded. That gives N = 2 neighbors at W = 3, 8 at W = 5 and W = 7, and 14 at W = 9. A position outside the frame is mirrored about the edge pixel (``-1`` reads ``1``, ``FRAME_WIDTH`` reads ``FRAME_WIDTH - 2``, rows alike), which keeps the color.

For a flagged centre with value ``v`` and neighbors ``(n_j, f_j)``::

    m_j   = not f_j;  if every f_j is set, m_j = 1 for every j
    count = sum of m_j                            1 to N
    total = sum of m_j * n_j
    ref   = sat((total * RECIPROCAL[count]) >> 18, 20)
            RECIPROCAL[c] = floor((2^18 + floor(c / 2)) / c), so RECIPROCAL[1] = 262144

The reference is always defined, at full load too, because a centre with only flagged neighbors averages all of them.

The reciprocal of ``v`` is formed from a normalized mantissa with a 32-entry seed and one Newton-Raphson step::

    if v = 0:  g_new = GAIN_MAX
    lz    = leading zeros of v in 20 bits          0 to 19
    m     = (v << lz)[19:0]                         2^19 <= m < 2^20
    M     = m >> 4                                  16 bits, unsigned 1.15
    T     = SEED[M[14:10]]                          SEED[i] = floor(2^22 / (65 + 2i) + 1/2), 16 bits
    e     = 2^32 - M * T                            32 bits
    r     = (T * e) >> 31                           17 bits, about 2^16 / (M / 2^15)
    p     = ref * r                                 37 bits
    q     = p >> (23 - lz)
    g_new = clamp(q, GAIN_MIN, GAIN_MAX)            unsigned 4.12

``clamp`` tests the lower limit first. With ``GAIN_MIN`` above ``GAIN_MAX``, a ``q`` below ``GAIN_MIN`` gives ``GAIN_MIN`` and every other ``q`` gives ``GAIN_MAX``.

The gain recurrence has one state ``g`` (unsigned 4.12) for all channels. Every output line starts it at 4096 (unity). The first flagged pixel of a line steps from 4096 in place of ``g``, so that the recurrence starts again at every line however closely the lines follow each other, and the mark of the line start travels with that pixel through the gain-match stages. ``g`` holds its value on unflagged pixels. On a flagged pixel::

    d   = g_new - g                                 17 bits signed
    g   = g + (d >>> SMOOTH_SHIFT)                  arithmetic shift, 0 to 7
    out = sat((v * g + 2048) >> 12, 20)             with the updated g

The recurrence closes in one clock, because adjacent pixels of different colors can both be flagged.

Output
~~~~~~

An unflagged pixel leaves with ``out = value`` (the mean). Every pixel leaves as ``m_axis_tdata = {confidence[2:0], flag, out[19:0]}`` with ``confidence = margin[10:8]``. TUSER marks pixel ``(0, 0)`` and TLAST the last pixel of each row.

Pixel timing and latency
------------------------

Output row ``r`` uses input rows ``r - 2`` to ``r + 2``, so it leaves while input row ``r + 2`` arrives. Its first pixel leaves exactly ``D = 38`` clocks after the first pixel of input row ``r + 2`` entered, and its pixels leave on consecutive clocks. The last two rows of a frame have no row ``r + 2``. They are flushed ``LINE_PERIOD`` and ``2 x LINE_PERIOD`` clocks after the start of the last input row, again with a lead of ``D``. The latency of every pixel is therefore ``2 x LINE_PERIOD + 38`` clocks, which is 4838 clocks at the sensor's timing, against the specification's bound of two lines plus 40 clocks. The stage budget below keeps ``D`` the same for every ``W`` from 3 to 9.

A frame start after the last flush row has started, and before the next frame is due, is accepted without an error. A frame start in the clock in which a flush row starts comes after that flush row has started. The flush row keeps the width and line timing that it was launched with, even where the new frame's settings change ``FRAME_WIDTH``. It leaves whole, with TLAST on its last pixel and ``FRAME_DONE`` set with that pixel, unless the new frame's first output row begins before it has left. Where the new frame's first output row begins before a row of the previous frame has left, that row ends in the clock before, without TLAST, and a cut last flush row sets ``FRAME_DONE`` with the last pixel that leaves. The output pixels of the flush row are not specified, no other row of the previous frame is output, and the new frame is processed exactly.

Output rows 0 and 1 read mirrored rows above the frame and leave while input rows 2 and 3 arrive. No output row leaves during input rows 0 and 1 of a frame.

The stages that make up ``D`` are planned as follows. A balancing delay in the output takes up what is left, so that ``D`` holds for every ``W``.

======================================  =========================
Unit                                    Clocks
======================================  =========================
Input register                          1
Input normalizer                        3
Sub-frame estimator                     6
Window (write and column lead)          1 + h
Gain match, recurrence included         16
Output format and port register         2
Balancing delay                         9 - h
Total                                   38
======================================  =========================

Malformed input
---------------

Each fault below sets its bit in ``STATUS`` and is handled as stated.

=================  ==========================================================  ===================================================
Fault              Condition                                                   Handling
=================  ==========================================================  ===================================================
EARLY_START        TUSER before the previous frame has received                The new frame starts with this pixel as (0, 0). Rows
                   ``FRAME_HEIGHT`` rows, or before its last flush row has     of the old frame that have not started are dropped.
                   started
MISSING_START      A pixel without TUSER after a frame has received all its     The pixel is discarded.
                   rows
SHORT_LINE         TLAST on a column below ``FRAME_WIDTH - 1``                  The row ends there, and the next pixel starts the
                                                                                next row. The missing columns keep old line-buffer
                                                                                contents.
LONG_LINE          A pixel at column ``FRAME_WIDTH`` or beyond                 The pixel is discarded, up to and including TLAST.
=================  ==========================================================  ===================================================

Pixels that arrive after a core reset or after BIST, before the next frame start, are discarded without an error. Pixels and frame starts that arrive while BIST runs are discarded and not counted in ``FRAME_COUNT``. A gap in ``s_axis_tvalid`` inside a line is not detected. The pixels of such a line are taken as consecutive columns in the order in which they arrive. A missing TLAST, and a line that starts more than ``LINE_PERIOD`` clocks after the one before, give free output within the bounds of `Settings out of range`_.

Output of a faulty frame
~~~~~~~~~~~~~~~~~~~~~~~~

The output rows of a frame with one fault are listed below. Every row that leaves does so at the clock at which it would leave in a well-formed frame with the same frame start, which is ``D`` clocks after the start of input row ``r + 2`` at ``LINE_PERIOD`` spacing, with TUSER on pixel (0, 0) and TLAST on pixel ``FRAME_WIDTH - 1``. An exact row also carries the pixels that the model gives for the frame as it was meant to be sent. That is the frame with the discarded pixels left out and the pixels of a line with gaps closed up. A free row has the timing, TUSER and TLAST of an exact row, but its ``m_axis_tdata`` is not specified. A row that is not listed never leaves. A row that meets the new frame's first output row is cut short without TLAST, as stated under `Pixel timing and latency`_.

=====================================  ===================================================  ==============
Fault                                  Output rows                                          FRAME_DONE
=====================================  ===================================================  ==============
SHORT_LINE in row ``y``                ``y - 2`` to ``y + 2`` free, every other row exact   set
LONG_LINE in any row                   every row exact                                      set
MISSING_START after the frame          every row exact                                      set
Gap in ``s_axis_tvalid`` in row        ``y - 2`` free, every other row exact                set
``y``, its last pixel before row
``y + 1`` starts
EARLY_START on the first pixel of a    rows 0 to ``k - 3`` exact                            not set
line, after ``k`` rows have started
EARLY_START inside row ``k``, after    rows 0 to ``k - 3`` exact, row ``k - 2`` free         not set
at least one of its pixels
=====================================  ===================================================  ==============

For EARLY_START, the flush rows count as rows ``FRAME_HEIGHT`` and ``FRAME_HEIGHT + 1``, so a frame start during the first flush row leaves rows 0 to ``FRAME_HEIGHT - 2`` exact. These rows hold when the row that holds the frame start (row ``k`` for a start inside it) begins ``FRAME_WIDTH + 64`` clocks or more after the start of the row before it, as every row of a well-formed frame does. When it begins sooner, row ``k - 3`` is free as well, because pixels of the old frame can still be in the pipeline when the new frame's settings are copied. The frame that the early start begins is processed exactly, and so is the first well-formed frame after any other fault. The data outputs are zero while ``m_axis_tvalid`` is low in every case. The tile statistics of a frame with a fault or with a gap in ``s_axis_tvalid`` (its entries, ``STATS_STATUS`` and ``STATS_READY``) are not specified.

Settings out of range
~~~~~~~~~~~~~~~~~~~~~

``FRAME_WIDTH``, ``FRAME_HEIGHT`` and ``LINE_PERIOD`` are stored as written, in the bits of their fields, and read back as written. No value is clamped or refused. The block is specified for the ranges given in the interface, and every value of the other fields is in range.

A frame that runs on a width that is odd, below 16 or above 1920, on a height that is odd, below 4 or above 1536, on lines that start less than ``FRAME_WIDTH + 64`` clocks apart, or with ``LINE_PERIOD`` below ``FRAME_WIDTH + 64``, has free output. Its pixel data, the number, length and timing of its output rows, their TUSER and TLAST, ``FRAME_DONE`` and its statistics are not specified. The following still hold:

* The error bits of ``STATUS`` follow the conditions above, taken with the stored ``FRAME_WIDTH`` and ``FRAME_HEIGHT``, where a ``FRAME_WIDTH`` of 0 counts as 2048.
* The data outputs are zero while ``m_axis_tvalid`` is low.
* No reset is needed. A frame on settings within range that starts three line periods or more after the last row of such a frame is processed exactly.
* A frame of one row (``FRAME_HEIGHT`` of 1) starts no flush row, sends no output row and does not set ``FRAME_DONE``. It has received all its rows after that row, so a frame start after it is not early.

With ``GAIN_MIN`` above ``GAIN_MAX`` the gain is still defined, because the lower limit is tested first (see `Gain match`_).

Line buffers and window
-----------------------

The window is centred on row ``y - 2`` when input row ``y`` arrives. Its same-color neighbors lie in rows ``y - 4``, ``y - 2`` and ``y``, so rows ``y - 1`` and ``y - 3`` are stored for later use but never read into the window. Row ``y`` comes straight from the estimator and the stored rows from a ring of four line buffers. Line ``l`` of the ring is held in the SRAMs ``lb<l>a`` and ``lb<l>b`` (512 words of 64 bits each), and input row ``y`` is written into line ``y mod 4``, replacing row ``y - 4``.

A line of 1920 results is 960 words of two results, with the even column in bits 31:0. Even words go to SRAM ``a`` and odd words to SRAM ``b``, at address ``word / 2``, so each SRAM holds 480 words of a line. Over each group of four columns each SRAM is read in at most one clock and the ring's SRAM is written in one other clock. The read of row ``y - 4`` at an address always comes before the write of row ``y`` there.

The centre row (``y - 2``) is read for every word, ahead of the window, and held in a five-entry delay so that its flags are known early. Row ``y - 4`` is read, and rows ``y - 4`` and ``y`` are written into the window, only for the words that hold a same-color neighbor of a flagged centre pixel (columns within ``2 x floor(h / 2)`` of it). Reads are issued ahead of the window column that needs them, so the read latency of the SRAMs adds nothing to ``D``. The SRAM wrappers are clocked by the line-buffer unit gate, and each macro has its own stage gate in its wrapper, which opens only for that SRAM's functional and BIST accesses and during a core reset. The write word of each SRAM is held in a register of the line buffer, which loads the two results of the word only for the pair being written and holds them until the macro has taken them, so the wrapper passes the write data to the macro without a register of its own. The request registers of a pair are clocked only while that pair has an access in flight. The line streams carry the centre line to the window, and the upper line only while neighbors are written, and are zero otherwise.

SRAM enable budget
~~~~~~~~~~~~~~~~~~

============================  =============  ================
SRAM                          Clocks a line  Share of 2400
============================  =============  ================
Read only (full load)         480            20 %
Rewritten line (full load)    960            40 %
Limit                         1080           45 %
============================  =============  ================

Because word 0 of each line is read back right after the line is written, and held until the line becomes the centre row, the busiest window of 2400 clocks holds 961 enabled clocks of the rewritten SRAM at full load. No line-buffer SRAM is enabled from the end of a frame's last output row until the next frame start, nor while a core reset lasts.

The window is written one column a clock into a rotating set of ``W`` column registers instead of a shift register. For the flush rows at the bottom and the ``h`` flush columns at the end of each line no new data is written, and the mirroring selects rows and columns that are in the window.

Tile statistics
---------------

The statistics are an output for software. A tile is 16 columns by 8 rows, so a 1920 x 1536 frame has 120 tile columns and 192 tile rows. For each tile and channel the block sums the values of the unflagged pixels of the input rows and counts them. An entry is ``{1'b0, count[5:0], sum[24:0]}`` and counts at most 32 pixels. Entry ``e = 4 * tile_column + channel`` (0 to 479) is stored at address ``e`` of the bank ``tile_row mod 2``. A partial tile at the right edge of the frame has an entry of its own.

The sums of each 16-column span of a line are kept in registers for both channels of the line, and each entry is written once at the end of the span. On the first two rows of a tile row (``y mod 8`` of 0 or 1) the entry is written without reading, because each channel has its first row there. On the other rows port A reads the entry and port B writes the sum. No bank is ever cleared.

A tile row is finished after its last row (``y mod 8 = 7``, or the last row of the frame). Its bank then becomes the finished bank, its valid bit is set, ``STATS_STATUS`` records the frame number and tile row, and ``STATUS.STATS_READY`` is set. The finished bank is read over AXI4-Lite through port A. It stays readable until the bank is filled again two tile rows later. A tile row is finished 16 clocks after its last pixel is captured. A tile row that would finish in the clock of a frame start or in the 15 clocks after it is dropped. Its bank does not become the finished bank, and neither its valid bit nor ``STATS_READY`` is set, so ``STATS_STATUS`` never names a frame before that frame has finished a tile row. A frame start and a core reset clear both valid bits. BIST clears both valid bits when it starts, and they stay clear through its exit. A read of an invalid bank returns zero.

Clocks
------

=============  ===========  =======================  =============================================
Clock          Port         Period                   Use
=============  ===========  =======================  =============================================
core_clk       core_clk     8.68 ns (115.2 MHz)      pixel pipeline, line buffers, statistics, BIST
axi_clk        axi_clk      17.36 ns (57.6 MHz)      AXI4-Lite slave, register file, interrupt
scan_clk       scan_clk     40 ns (25 MHz)           scan shift of every flop
=============  ===========  =======================  =============================================

The SoC divides ``axi_clk`` from ``core_clk``, and each rising edge of ``axi_clk`` coincides with every other rising edge of ``core_clk``. The two clocks are related, every path between them is a timed synchronous path, and the block has no synchronizer. Because the core domain does not know which of its edges is an axi edge, every event passed from core to axi is held for exactly two core clocks (or until read, for sticky status), and every request passed from axi to core is a toggle, which acts on the first core clock that sees it change.

Each clock enters through a clock multiplexer (``lfm_clock_mux``) that selects ``scan_clk`` while ``test_mode`` is high. The trees are built below the multiplexers, and the axi_clk tree is balanced to the core_clk tree with mean sink arrivals within 0.2 ns, so that paths between the two need no large hold repair.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and are asserted and released synchronously to their own clocks. They are timed as inputs at half the period of their clock. Each reset acts on its domain's flops through their asynchronous reset pins, so it also acts behind a closed clock gate.

A simulation in which the reset is already low at the first clock applies an asynchronous reset only at a clock edge, so the clock gates of flops with such a reset are opened during a core reset as well. They are opened by a register in each unit (``reset_open``) that samples ``core_rst_n`` on the unit's ungated clock, and the SRAM wrappers take the register of their unit. The reset input never drives a gate enable directly, because a clock gate sits near the root of the tree and such an enable would have only half a period less the tree delay. The gates are therefore open from the second clock of a core reset to the first clock after it. In that last clock the state registers under them keep their reset values, and only free-running pointers, position registers that are reloaded before use and the shadow settings change. The shadow settings take the register file then, and take it again at the first frame start.

The flops whose outputs enter the other domain are reset synchronously instead, through their data inputs, so that the assertion of one reset never changes a signal of the other domain on an untimed path. In the core domain they sit behind a stage gate of the register file, which cannot open in the first clock of a core reset. Their outputs are therefore read as zero while the register file's ``reset_open`` is set, and their next state is formed from that value, so that a reset of a single clock reaches both domains as it would on an ungated clock. The axi side sees the core reset as ``reset_open`` or its copy from the clock before, which holds a reset of one core clock over an axi edge. In the axi domain ``axi_rst_n`` opens their clock gate directly, which the axi_clk period leaves time for.

Core reset alone
    Clears the pixel pipeline, the line-buffer, statistics and gain state, ``STATS_STATUS``, the frame counter, the shadow settings and the BIST engine. The register file keeps its contents. Input is discarded until the next frame start after release, and that frame start copies the register file to the shadow settings whether or not a commit is pending. While the reset lasts, AXI4-Lite reads of the statistics window are not accepted, and a statistics read that was accepted before the reset completes with SLVERR. Register accesses are served.

Axi reset alone
    Returns the register file, ``COMMIT.PENDING`` (which resets to 1), the interrupt and the AXI4-Lite slave to their reset state. No AXI4-Lite transfer is accepted while it lasts. The pipeline finishes the current frame on its shadow settings, and the next frame start copies the reset values. While ``bist_en`` is high, an axi reset leaves ``bist_done``, ``bist_fail`` and ``BIST_STATUS`` unspecified until ``bist_en`` falls, and the next run is exact.

Both resets
    Return the whole block to its reset state.

Settings and commit
-------------------

Software writes the settings into holding registers in the axi_clk domain. They are copied together into shadow registers in the core_clk domain at the first frame start after ``COMMIT.PENDING`` is set, or after a reset of either domain, and ``COMMIT.PENDING`` then clears. A holding register written in the clock of the frame start keeps its new value for the next frame, and a commit written then stays pending for the next frame start. The shadowed settings are ``CONTROL``, ``FRAME_WIDTH``, ``FRAME_HEIGHT``, ``LINE_PERIOD``, ``CFA_PHASE``, ``BLACK_0`` to ``BLACK_3``, ``RATIO_0`` to ``RATIO_3``, ``NOISE_0`` to ``NOISE_15``, ``SMAX_FACTOR``, ``SMOOTH_SHIFT``, ``GAIN_MIN`` and ``GAIN_MAX``.

Modes
-----

======  ================================================  ===================
Mode    Case analysis                                     Clocks timed
======  ================================================  ===================
func    test_mode = 0, scan_en = 0, bist_en = 0           core_clk, axi_clk
shift   test_mode = 1, scan_en = 1                        scan_clk
bist    test_mode = 0, scan_en = 0                        core_clk, axi_clk
======  ================================================  ===================

``bist_en`` is an axi_clk input with the register bus's budget. It is captured in one axi_clk flop that is never gated, and the BIST sequencer reads that flop over a timed path, so the bist mode times its rising and falling edges.

Memory BIST
-----------

On a rising edge of the captured ``bist_en`` the sequencer blocks every functional SRAM enable, waits four idle clocks, raises ``A_BIST_EN`` of every SRAM, and ``B_BIST_EN`` of the statistics SRAMs, from a flop, waits four more and starts. It runs March C- (``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)``, with all-zero and all-one words) at the core clock through the SRAMs' BIST ports, in three groups so that its power stays near the full-load figure: ``lb0a`` to ``lb1b``, then ``lb2a`` to ``lb3b``, then ``ts0`` and ``ts1``. The statistics SRAMs are written through port B and read through port A, so that BIST tests the write path that carries every tile sum. A word written through port B is read through port A one clock later at the earliest, and no word is accessed through both ports at one edge. It records a fail bit for each SRAM and then raises ``bist_done``, with ``bist_fail`` as the OR of the fail bits.

On the falling edge of ``bist_en`` the exit mirrors the entry with four idle clocks, the fall of ``A_BIST_EN`` and four more. ``bist_done`` and ``bist_fail`` fall 12 core clocks after the axi_clk edge that first samples ``bist_en`` low, and the pipeline waits for the next frame start as after a core reset. Settings written during BIST are held and follow the usual commit rule. Statistics reads are not accepted while BIST runs, and one accepted before it started completes with SLVERR. Each SRAM wrapper contains an assertion that both enables of a port are low in the clock before and the clock after every change of ``A_BIST_EN``.

Clock gating and power
----------------------

Every flop sits behind a clock gate (``lfm_clock_gate``, an ``sg13g2_slgcp_1`` whose test enable is ``test_mode``), except the port capture of ``s_axis_tvalid``, ``s_axis_tuser`` and ``s_axis_tlast``, the capture of ``bist_en`` and the flops that sample a reset. There are two levels of gates. A unit-level gate feeds each unit (normalizer, estimator, line buffer and window, statistics, gain match, output, BIST, register file) and is open only while that unit has work. For the gain match that is while a flagged pixel is in flight, and in the clock of each output line start, which marks the line's first flagged pixel. Below it, stage-level gates clock each pipeline stage only when its valid bit is set. This freezes whole stages of the substitution path while it is lightly used, as in *Design of Hardware Accelerators with Configurable Pipeline*, section 3.2, without its bypass, which would change the latency. In the line buffer, the window and the output, no register hangs directly below the unit gate, so that their registers all pass the same number of gates and the tree can balance them without delay chains. The tree designs its own branches for the registers that do (see Clock tree). The holding registers of the register file are clocked only on a register write. The SRAM clock pins hang on the stage gates of their wrappers, below the line-buffer and statistics unit gates.

Unflagged pixels pass the gain match through a delay of equal length, a circular register file written once a clock under the output unit's gate, so the latency does not depend on the flag. The multiplier operands are held when their product is not used, and the window passes the centre and its neighbors to the gain match only for a flagged centre and holds them at zero otherwise.

Partial load (about 3 % of pixels flagged) may use at most 45 % of the full-load standard-cell power, and idle (clocks running, no pixels, register traffic) at most 15 %. At least 92 % of the flops are behind a clock gate.

Clock tree
~~~~~~~~~~

Each clock gate drives a tree of its own, and a gate that drove a tree of ``sg13g2_buf_16`` took up to 0.8 ns, which is what made the tree builder's delay chains necessary in release 1.0. The tree is therefore built with buffers sized to their loads, and its branches are balanced by their structure:

- Where a clock net feeds clock gates and registers alike, the registers are moved behind a head buffer of their own, so that they get a tree apart from the gates.
- Every tree buffer takes the smallest of ``sg13g2_buf_2``, 4, 8 and 16 that keeps the transition at its loads within 0.12 ns at leaves and 0.06 ns in the trunk at the slow corner, working from the leaves up. Gates then take 0.17 to 0.22 ns.
- A gate clock pin or register-branch head whose registers arrive over 0.1 ns before the core_clk mean gets a short chain of ``sg13g2_dlygate4sd1_1`` or ``sg13g2_dlygate4sd3_1`` (1.4 fF input), in three passes from the root down, and axi_clk is brought to the core_clk mean in the same way.
- After routing, each func ECO round takes the mean register arrival of both clocks on its extracted wires at the slow corner and, where one tree's mean lies more than 0.1 ns before the other's, delays that tree at its root, between its multiplexer and its first buffer, with ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` or ``sg13g2_dlygate4sd3_1``. The tree stage balances on estimated wires, and the clock port nets from the south pins to the multiplexers are routed freely, so routes elsewhere can move one tree against the other.
- The tree builder's latency balancing and dummy loads are not used. The fanout limit of 8 binds every level.

The levels below are those of power attempt 4 on the release placement (``runs/power_attempt4.rst``), with power at partial and full load on placement estimates.

==========  ==========================================  ========  ======  =============================  ================
Level       Drives                                      Buffers   Delay   Mean arrival, slow and fast    Power, partial
                                                                  cells                                  and full load
==========  ==========================================  ========  ======  =============================  ================
core root   11 unit-gate clock pins and a branch to     41        23      gate pins 2.01 and 1.01 ns     0.68 mW
            the registers on the free clock
core unit   181 stage-gate clock pins and the unit      140       150     stage-gate pins 2.93 and       1.55 and 1.68 mW
            register branches                                             1.44 ns
core stage  5,653 registers and 24 SRAM clock pins      1,984     0       registers 3.56 and 1.73 ns     2.42 and 4.39 mW
axi         the axi unit gate and 581 registers         133       8       registers 3.54 and 1.55 ns     in the above
==========  ==========================================  ========  ======  =============================  ================

Power budget
~~~~~~~~~~~~

Only the gain match does more work at full load than at partial load. Let ``E`` be the power of all other units, which is about the same at both loads, ``G`` the gain match's power at partial load and ``D`` its full-load power less ``G``. Partial load is then ``P = E + G`` and full load ``F = E + G + D``, and ``P <= 0.45 F`` holds only when::

    E + G <= (0.45 / 0.55) * D = 0.82 * D

Release 1.0 drew ``D`` = 16.66 - 0.95 = 15.71 mW and ``E`` = 26.95 mW at partial load (sixth pass, ``runs/sixth_pass_power.txt``), so ``E + G`` had to be at most 12.9 mW and was 27.9 mW. A smaller clock tree lowers ``D`` too. On the ``sg13g2_buf_4`` tree of power attempt 2c (28.49 mW at full and 16.82 mW at partial load, ``runs/power_attempt2.rst``) the bound is about 9.5 mW against 16.8 mW. The units that work on every pixel must therefore draw less than half of their release 1.0 power, and no flow setting achieves that alone.

The budget is set for a partial load of 42 % of full load, which leaves 3 points of margin. At that ratio ``E + G = (0.42 / 0.58) * D = 0.72 * D``. The gain match at partial load is budgeted at 3.5 % of full load, against its 2.1 % in release 1.0, which leaves room for the line-start loads and the flagged pixels in flight. The other units share the remaining 38.5 % in proportion to their partial-load power in release 1.0, so each of them must fall by the same factor. Within a unit, 30 % of the budget is for the clock network, 40 % for registers and 30 % for logic and SRAM-bus repeaters, close to the split on the ``sg13g2_buf_4`` tree of attempt 2c (25, 41 and 34 %). The power check judges each unit's total at partial load against its budget and reports the classes beside their shares.

================  =============  ===============  ==============
Unit              Release 1.0    Budget           Budget
                  partial load   % of full load   clock / register / logic, %
================  =============  ===============  ==============
Estimator         6.21 mW        8.9              2.7 / 3.6 / 2.7
Line buffer       5.86 mW        8.4              2.5 / 3.4 / 2.5
Normalizer        4.37 mW        6.2              1.9 / 2.5 / 1.9
Register file     2.44 mW        3.5              1.1 / 1.4 / 1.1
Gain match        0.95 mW        3.5              1.1 / 1.4 / 1.1
Output            2.23 mW        3.2              1.0 / 1.3 / 1.0
Input capture     1.81 mW        2.6              0.8 / 1.0 / 0.8
Tile statistics   1.76 mW        2.5              0.8 / 1.0 / 0.8
Window            1.66 mW        2.4              0.7 / 1.0 / 0.7
Frame timing      0.50 mW        0.7              0.2 / 0.3 / 0.2
Memory BIST       0.11 mW        0.1              0.0 / 0.0 / 0.0
All               27.89 mW       42.0
================  =============  ===============  ==============

Power workloads
~~~~~~~~~~~~~~~

The power figures are taken over three runs of 16 lines of 1920 pixels at the sensor's line timing. Full and partial load show the same scene, as the sensor delivers it, and differ only in which pixels flicker. Idle has no pixels, runs for as many clocks as full load and carries register traffic.

The scene is an evenly lit grey surface whose brightness rises across the line and carries a slow ripple. The green pixels of column ``x`` and row ``y`` receive, in sub-capture 0::

    s(x, y) = (0.2 + 0.45 * x / 1919 + 0.4 * |frac(x / 480 + y / 64) - 0.5|) * 4031 DN

which spans 20 % to 85 % of the range above black. Sub-capture ``i`` receives ``s`` times its exposure ``e_i``. Shot noise and read noise are added to each sub-capture, the black level is added and the result is limited to 12 bits. The scene rests on the following assumptions about the sensor.

============================  ==============================================
Parameter                     Value
============================  ==============================================
Conversion gain               0.25 DN per electron
Read noise                    2.0 DN rms
Black level                   64 DN in every sub-capture
Exposures ``e_0`` to ``e_3``  1, 0.8, 0.64 and 0.512 of sub-capture 0
Colour response               red 0.6 and blue 0.5 of green (no white balance)
LED share                     75 % of the light of a flickering pixel
============================  ==============================================

A flickering pixel takes 75 % of its light from an LED, and its shortest sub-capture falls in the LED's off phase, so that sub-capture receives only the other 25 %. At full load every pixel flickers, as under a pulse-width modulated lamp that lights the whole scene, because the definition of full load needs every pixel flagged. The row time of 20.8 us is short against the period of such a lamp, so the same sub-capture misses the light in all 16 rows. At partial load about 3 % of the pixels flicker, in singles, pairs of both colours, 2 x 2 blocks and pairs across a line end. Each run draws its own noise.

Both loaded runs and idle use one set of settings. ``BLACK_i`` is 64 and ``RATIO_i`` is ``128 / e_i`` (``0x8000``, ``0xA000``, ``0xC800`` and ``0xFA00``), so every normalized sub-capture counts 128 per DN of sub-capture 0. The noise curve is six times the noise of the normalized shortest sub-capture, which is the largest of the four::

    NOISE_k = 6 * (128 / e_3) * sqrt(2.0^2 + 0.25 * e_3 * 65536 * k / 128 + 1/12)

A flickering pixel's spread, about three quarters of its level, lies well above this curve over the scene's means (48,000 to 440,000). A noise draw that falls on the wrong side of the curve is drawn again, so that exactly the chosen pixels are flagged. ``SMAX_FACTOR`` is ``0x180``, ``SMOOTH_SHIFT`` 3, ``GAIN_MIN`` ``0x0600`` and ``GAIN_MAX`` ``0x3000``.

Every cell of the block is counted to one unit. Registers, clock gates and SRAMs belong to the unit in their instance names, and every other cell to the unit whose registers it drives, or clocks for a cell of the clock network. A cell that reaches several units is counted to the unit that holds the most of those registers. The logic that works on every pixel is every unit except the gain match.

Physical plan
-------------

Area and outline
~~~~~~~~~~~~~~~~

The eight line-buffer SRAMs are 784.48 x 191.34 um (0.150 mm2 each) and the two statistics SRAMs 685.49 x 219.77 um (0.151 mm2 each), 1.50 mm2 together (1,502,120 um2). The plan estimated about 0.73 mm2 of standard cells, for a core of about 2445 x 1630 um.

The outline was fixed at RTL freeze from the routed block of the first full pass, which held 914,889 um2 of standard cells with repair, clock tree and hold buffers, fill left out. Cells and SRAMs together take 2,417,009 um2, so the specification's 56 % utilization needs a core of 4,316,088 um2, which at 1.5:1 is 2544.4 x 1696.3 um. Rounded to whole sites (0.48 um) and rows (3.78 um), the core is 5301 sites by 449 rows, 2544.48 x 1697.22 um (4,318,544 um2). The die adds margins of 11.52 um (24 Metal2 pitches) east and west and 11.34 um (27 Metal1 pitches) north and south, which keep the rows on the routing grid, so it is 2567.52 x 1719.90 um (4,415,877 um2). The flow takes this outline as a fixed input (``CORE_AREA`` and ``DIE_AREA`` in ``flow/config.mk``) and no longer sizes the core from the netlist. The floorplan check holds the routed block to 56 +- 1 % of the core.

Size
~~~~

The requirements give the block as about 31,000 standard cells as placed, and the specification's cell limit is 31,000. The size check allows synthesized cells up to 1.5 times the limit, which is 46,500. Release 1.2 synthesizes to 45,043 cells (``synth_cells`` in ``runs/signoff.csv``), 1,457 below that bound. Its routed block holds 46,985 core cells without fill, antenna diodes and SRAMs (``runs/release_1_2.rst``), 1.52 times the requirements' figure. Trial synthesis (``runs/trial_synthesis.rst``) gave 50,365 cells at W = 5 and 46,089 at W = 3, the low end of the accepted widths. The gain-match arithmetic is about a third of the standard-cell area, and each flop without a reset needs a tie cell.

Floorplan
~~~~~~~~~

The SRAM signal pins lie along one long edge, so the SRAMs are placed in facing pairs whose pins open onto a shared band. Both SRAMs of one line form a pair, so the 64-bit words are unpacked in the band and only four 32-bit line streams leave the line buffers.

=====================  =================================================================
Region                 Content
=====================  =================================================================
North-west stack       line 0 pair (``lb0a`` N over ``lb0b`` FS) and line 1 pair, flush
                       with the north edge, bands about 100 um high
North-east stack       line 2 and line 3 pairs, mirrored
Spine                  about 280 um between the stacks: window registers, line stream
                       selection, the output delay and output stage
Below the stacks       estimator west of the spine's foot, normalizer and register file
                       south of it, gain match east
South-west             statistics pair (``ts0`` N over ``ts1`` FS), band about 120 um
                       high, and the statistics unit
West edge              s_axis pins
East edge, lower half  m_axis pins
South edge             AXI4-Lite, interrupt, BIST, scan, clock and reset pins, east of the
                       statistics pair
=====================  =================================================================

The output delay holds the centre pixels that arrive from both stacks through the spine, and the front end feeds the line-buffer bands of both stacks and the statistics pair, so both sit where these wide buses meet, at the spine and its foot. Only the 24 output and 51 input port nets lead to the edges, and their paths kept slack against the port budgets in the third pass. The strips west and east of the stacks (about 350 um each) therefore hold no logic beside the stacks. Placement regions, which would pull the front end and the output stage into the strips, stop the global placer of this flow's OpenROAD (``GPL-0305`` and ``GPL-0307``: it counts 297,986 um2 of fixed cells inside a free region of 166,857 um2). Stream pins moved to face the lower line pairs left both units where they were and made the path from ``s_axis_tuser`` to the register file's unit gate 0.089 ns too slow, so the stream pins keep the plan above.

The bands and the spine are reserved for their logic by placement blockages, because the placer otherwise fills the channels beside the SRAMs and global routing overflows at their mouths. The statistics band is wider than the line bands, because the buses between the register file, the front end and the statistics unit cross it from end to end. At 100 um its global route overflowed at both ends with the every-pixel RTL and the designed clock tree (``runs/power_combined.rst``). Macro orientations are N and FS only. The SRAMs are clocked from short early branches, which helps their 6.5 ns clock-to-output at the slow corner and the 0.7 to 1.0 ns hold at their inputs.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Signals route on Metal1 to Metal5. The grid has Metal1 rails, TopMetal1 straps (vertical) and TopMetal2 straps (horizontal) over the whole core, and Metal5 straps over each SRAM that pick up its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. Each rail enters at five TopMetal2 pins on the north edge, which are the sources for the IR-drop analysis. The static drop is held to 1.6 % per rail at full-load power, which is the specification's 2 % at 1.25 times that power, because static drop scales with current.

Test
----

Scan replaces every flop and stitches eight chains by placement, one for the axi_clk domain and seven for the core_clk domain, so no chain crosses between the two trees. Shift runs at 25 MHz from ``scan_clk``.
