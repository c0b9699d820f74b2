Clock tree and routing of the trial netlist
===========================================

The clock-tree trial of aae0279 stopped in its timing repair at -3.672 ns, because ``core_rst_n`` reached the enables of the unit clock gates through logic (``enable = ... || !rst_n``). A clock gate sits near the root of its tree, so its enable has about half a period less than a register, and the reset input already takes half a period. The terms were there only so that a simulation that starts with the reset low sees a clock edge during reset behind each gate.

Reset terms and the trial placement
-----------------------------------

To see what else the tree and the router would find, the placement of 652be3a was taken through the tree and global route with a scratch SDC that left out the paths from ``core_rst_n`` (``build/trial``, not committed). The tree then closed at -0.154 ns setup and +0.080 ns hold after 1,322 hold buffers, with the axi_clk tree 18 buffers deeper at its root and the mean register arrivals 4.326 ns (axi_clk) and 4.330 ns (core_clk) at the slow corner. Global route had no overflow (4.53 m of wire). Timing on global-route parasitics then showed two faults of the design that the tree stage had not shown:

.. code-block:: text

   2    0.246    1.550    1.140    3.386 ^ u_input.u_unit_gate.u_cell/GCLK (sg13g2_slgcp_1)
                                    -0.575   slack (VIOLATED)      hold, s_axis_tuser -> u_input.error_missing_start
   4    0.292    2.726    2.089   12.463 v _79162_/Y (sg13g2_nand2_1)
                                    -1.433   slack (VIOLATED)      setup, u_mbist.state_q[1] -> u_lb0a.bist_addr_q[8]

The kit has one size of clock gate, and seven gates (the unit gates of input, normalizer, tile statistics, estimator, frame timing, registers and line buffer) drove the top of their subtrees 120 to 510 um away, the input gate with a slew of 1.55 ns, which put the input registers 1.2 ns after the mean arrival. The second path is the per-access BIST enable, which ran from the engine in the south across the die into the load enable of each wrapper's BIST registers.

Changes
-------

RTL (59a8dbd):

- every unit has one register ``reset_open <= !rst_n`` on its free clock, which replaces every reset term in its gate enables, so the reset port reaches only flop inputs. The frame-timing flush and row registers and the output drain count were made to hold in the extra open clock after a reset, which the testbench showed (0 of 12 runs passed before, 12 of 12 after);
- the register file's core-side flops that reset through D run on the free clock with D-side load enables, so a reset of one clock still clears them;
- the line-buffer SRAM wrappers run on the line-buffer unit clock, and the wrapper gates for BIST open for the whole of BIST rather than for each access;
- the estimator's scaled-maximum operand register is gated by the stage valid bit and loads on the flag through its data input, because the flag comes after the interpolation product (33 cells) and missed the gate's early clock by 0.356 ns after the tree on a placement of the working tree (``build/flow_rst1``).

Flow (96b457a, cc01dc1):

- the post-tree hook gives each clock gate whose farthest load lies over 100 um away an ``sg13g2_buf_16`` beside it;
- global route repairs slew, capacitance and hold only. A repair after the router's antenna step stopped with ``[ERROR EST-0104] inconsistent parasitics state``, also after ``global_route -start_incremental``, so the stock repair step runs with its timing repair limited to hold (``flow/pre_global_route.tcl``);
- filler cells go in after detailed routing: placed before it, they left the post-route antenna repair no free sites (``DPL-0036``) on the trial;
- the flow SDC holds transitions to 1.25 ns, because on extracted wires of the first routed run (previous machine, same RTL) a small gate driving the line stream into the window read 2.85 ns and -1.072 ns of setup;
- the tie regrouping no longer names a net after its cell, which had stopped every Verilator build of a written netlist.

Run of 96b457a
--------------

``make route NUM_CORES=8`` from synthesis in ``build/flow`` on a clean build folder, then the ECO stage, then ``finish`` of the flow on the routed database (cc01dc1). Stage times from the flow's logs: synthesis 31 s, global placement 190 s, tree 90 s, global route 647 s, detailed route with antenna rounds 2,374 s, final report 148 s.

==================  ===========  ===========  ====================================================
Stage               Setup ns     Hold ns      Notes
==================  ===========  ===========  ====================================================
synthesis                                     45,257 cells, 2,173,449 um2 with the SRAMs
placement repair    -2.728 to    not run      11 buffers inserted
                    +0.018
clock tree          +0.005       +0.079       2,508 hold buffers
global route        not repaired +0.081       0 overflow, 4.21 m, 30 buffers (slew, capacitance),
                                              211 hold buffers, 2,131 diodes
detailed route                                0 violations after 3 repair iterations, 0 antenna
                                              violations; 60 % of the core
extracted (RCX)     -0.947       +0.003       136 endpoints, TNS -28.380 ns (``make timing
                                              STAGE=5_3_fillcell SPEF=...``, func, slow and fast)
==================  ===========  ===========  ====================================================

Extracted, the worst path runs from ``u_frame_timing.row_phase[1]`` to ``u_window.g_slot[1].upper_value[1]``, 53 um apart, over 3,251 um of wire:

.. code-block:: text

     6    0.400    1.272    0.880    4.980 ^ fanout20260/X (sg13g2_buf_2)
     1    0.072    1.308    1.089    9.110 v _62249_/Y (sg13g2_nand4_1)
     1    0.077    1.179    1.025   10.657 ^ _62258_/Y (sg13g2_o21ai_1)
                            3.791    3.791   clock network delay (propagated)   launch
                            3.075   11.755   clock network delay (propagated)   capture
                                    -0.947   slack (VIOLATED)

Three weak cells drive long wires at over 1.17 ns each, and the launching register's clock arrives 0.716 ns after the capturing one (0.217 ns of it returned as reconvergence pessimism). The transition limit of 1.25 ns was not enough to make repair buffer these nets, which the global-route estimate read below it. The next inputs (-0.577 and -0.545 ns) start at ``s_axis_tuser``, through a hold delay cell on the port (0.678 ns) into the input unit and the register-file unit gate 1.2 to 1.4 mm from the pin.

ECO stage
---------

``flow/eco.tcl`` ran twice on this database. The first run stopped in its first setup iteration with ``Signal 11 received`` in ``rsz::Resizer::stitchTrees`` under ``rsz::UnbufferMove::doMove``. With ``-skip_buffer_removal`` the repair ran, but the detailed route stopped with ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on wires that end on the pin rows of the SRAMs (y = 852.71, 956.47, 1347.89 and 1451.65 um), on nets such as ``tie_hi_96_out`` and SRAM data nets. The same error, on the same kind of nets, stopped both ECO runs on the previous machine. Locking unchanged cells and rerouting the nets of removed cells did not change it, so the wires that the router cannot read again are the first route's own accesses to the SRAM pins. Not yet tried: destroying the wires of every net with an SRAM pin before the incremental route. The GDS is therefore the routed database without the ECO.

Sign-off run
------------

``signoff run signoff/enshi_lfm.toml -j 8 --record`` on the GDS of this run; results and pending rows are in the README and ``signoff/pending``.
