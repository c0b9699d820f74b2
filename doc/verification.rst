Verification
============

The testbench ``enshi_lfm_tb`` drives the block from case files that ``model/make_cases.py`` writes with the reference model ``model/lfm_model.py``. The model is the specification in executable form, bit-exact in the normalizer, estimator, window, gain match, recurrence, output format and tile statistics. Every run checks each valid output pixel and its TUSER and TLAST against the model, measures the latency of each pixel, checks that the outputs specified as zero while their valid is low are zero, and checks each AXI4-Lite handshake and response. A run ends with ``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

=================  ==========================================================================
Run                Checks
=================  ==========================================================================
workload_full      1920 x 16 at full line timing, every pixel flagged, pixel rate
workload_partial   the same with about 3 % flagged in singles, pairs of both colors and blocks
workload_idle      no pixels, register traffic for the same number of clocks
frame_edges        widths 16 to 40, heights 4 to 10, all CFA phases, mirroring, minimum blanking
core_reset         reset with pixels and a statistics read in flight, held read, frame at release
axi_reset          reset with a write in flight, shadow settings kept, next frame on reset values
idle_resets        each reset while idle, settings copied without commit, gain reload per line
registers          reset values, masks, strobes, W1C, W1S, same-clock read and write, irq
statistics         all entries against the model, a full tile of maximum values, bank swap
bist               BIST entered and left in mid-frame, SLVERR and held statistics reads
malformed          early and missing frame start, short and long lines, status, irq, recovery
events             events on both core phases, W1C, commit and holding races at frame start
=================  ==========================================================================

Every run with well-formed input prints ``FIGURE latency_clocks N`` and fails if the latency of any pixel differs from the first. The workload runs print ``FIGURE pixel_rate_permille N``, which is 1000 times the output pixels of each line over the clocks that the line's output spans, the least over the lines. The ``malformed`` and ``events`` runs use a line period of 80 clocks to stay short, so they check the latency but do not print it.

Each check of the testbench was seen to fail on a bad input: 22 output faults planted in a copy of the block (a pixel bit, the confidence, a delay of one clock, data while invalid, late or lost responses, accepts during reset or BIST, a stuck interrupt) and 28 corruptions of the case files.

Not checked
-----------

The outputs of a frame that contains an input fault are not specified, so they are not checked, and neither is ``FRAME_DONE`` for such a frame. A frame start between the start of the last flush row and three line periods after the last line is not tested. Statistics entries beyond the width of the current frame are not checked. The behaviour with ``GAIN_MIN`` above ``GAIN_MAX`` is not specified, and no case sets it.
