Trial synthesis and the window width
====================================

The first synthesis of the full RTL sets the window width ``W``, which is the one size parameter that moves the cell count. Both widths were synthesized flat with the flow's settings (slow-corner Liberty, ``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``) from the RTL of commit 8e28ad9, the wider one by ``make synth`` and the narrower one by the same target with ``VERILOG_TOP_PARAMS="WINDOW_WIDTH 3"`` in a separate build folder.

=====  ================  ==================  =========================  ============
W      Cells (Yosys)     Without buffers     Standard-cell area (um2)   Placed cells
=====  ================  ==================  =========================  ============
5      50,365            40,883              720,419                    52,982
3      46,089            37,484              669,914                    not placed
=====  ================  ==================  =========================  ============

The standard-cell area is the Yosys chip area less the ten SRAMs (1,502,120 um2). The placed count at W = 5 comes from ``3_place.odb`` of the first placed run (no fill or tap cells) and contains 7,129 tie cells, one for each flop without a reset, 4,983 buffers and 6,576 flops.

Every width from 3 to 9 keeps the throughput, the SRAMs and the latency, and W = 3 comes nearest to the specification's 31,000 placed cells, so the implementation uses W = 3. At that width the gain match averages the two vertical same-color neighbors of a flagged pixel. Even at W = 3 the design is well above 31,000 placed cells. The gain-match arithmetic (reference, reciprocal and gain products) is about a third of the standard-cell area, and the tie cells of the flops without reset about one cell in seven, so the count is an open item and not a matter of the window.
