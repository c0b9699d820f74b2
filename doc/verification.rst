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
frame_edges        widths 16 to 40, heights 4 to 10, all CFA phases, mirroring, minimum blanking,
                   a frame start of width 16 in the last clock of the last flush row of width 40
core_reset         reset held low from time zero with no falling edge, reset with pixels and a
                   statistics read in flight, held read, frame at release, a first frame after
                   reset whose last line is one pixel, followed at once by a frame start
axi_reset          reset with a write in flight, shadow settings kept, next frame on reset values
idle_resets        each reset while idle, settings copied without commit, gain reload per line
registers          reset values, masks, strobes, W1C, W1S, same-clock read and write, irq
statistics         all entries against the model, a full tile of maximum values, bank swap
bist               BIST entered and left in mid-frame, SLVERR and held statistics reads
malformed          early and missing frame start, short and long lines, status, irq, recovery,
                   statistics status and entry of each recovery frame
events             events on both core phases, W1C, commit and holding races at frame start
=================  ==========================================================================

Every run with well-formed input prints ``FIGURE latency_clocks N`` and fails if the latency of any pixel differs from the first. The workload runs print ``FIGURE pixel_rate_permille N``, which is 1000 times the output pixels of each line over the clocks that the line's output spans, the least over the lines. The ``malformed`` and ``events`` runs use a line period of 80 clocks to stay short, so they check the latency but do not print it.

Each check of the testbench was seen to fail on a bad input: 22 output faults planted in a copy of the block (a pixel bit, the confidence, a delay of one clock, data while invalid, late or lost responses, accepts during reset or BIST, a stuck interrupt) and 28 corruptions of the case files.

Not checked
-----------

The outputs of a frame that contains an input fault are not specified, so they are not checked, and neither is ``FRAME_DONE`` for such a frame. A frame start between the start of the last flush row and three line periods after the last line is run at one point only, in ``frame_edges``. It keeps the gain settings of the previous frame, because new ones would reach the pixels still in the gain match, and it expects both frames to leave exactly as the model gives them and no other output. Both cases of this run and of ``core_reset`` failed on the RTL of the freeze (a flush row that ran on until ``row_phase`` wrapped, and a missing ``EARLY_START``) and pass since the fix in ``lfm_frame_timing`` and ``lfm_input``. Statistics entries beyond the width of the current frame are not checked. The behaviour with ``GAIN_MIN`` above ``GAIN_MAX`` is not specified, and no case sets it.

Mutant survivors
----------------

The sign-off mutant check catches 23 of the 30 mutants of the all draw (76.7 % against 85 %), proves 3 more equivalent (12, 30, 32) and sets mutant 8 aside, and the control draw passes with 17 of 20. The seven survivors were driven, by a comparison bench outside the repository, in about 250 runs in all of 300,000 to 600,000 clocks that compared every output of the block with and without the mutant in every core clock. The stimulus held random frames up to 1920 pixels wide, every CFA phase, frame starts in and after the flush rows, short and long lines, gaps in ``tvalid``, core and AXI resets of 1 to 60 clocks on both clock phases, BIST left early and run to the end with frames in flight, and statistics and register traffic. No survivor changed an output in a run with well-formed input:

=======  ===================================================  =================================================================
Mutant   Change                                               Why the ports do not show it
=======  ===================================================  =================================================================
13       clock gate of a statistics SRAM's stage held open    the extra clocks come only while the SRAM is idle, and the four
                                                              registers behind the gate reload the values they hold
19       ``window_busy`` set after reset                      only the early-start check reads it, after a whole frame, and
                                                              the last row of every frame sets it in both designs first
24       read of ``lb3a`` left out of the line-buffer gate    the read-back word of line 3 is captured one line-buffer clock
                                                              later with the same data, before any use
25       estimator gate held open                             only the free-running pointer steps more, and every entry is
                                                              read a fixed number of clocks after its write
26       ``write_drain`` term inverted                        the last write of a line that ends early moves to the next open
                                                              clock with the same address and data; it is lost only when a
                                                              core reset comes first, which shows in the faulty frame alone
27       statistics control gate held open                    as 25, for the three-entry delay pointer
31       window gate not opened by the reset                  one pointer step fewer after reset, and the window pointers are
                                                              only used relative to each other within a row
=======  ===================================================  =================================================================

Mutant 8 (a row launch in the first BIST clock) was set aside in the sixth pass's run, by the check's rule for changes that reach only a RAM's idle pins, unused reads, the order of words or scan mode, and the draw was filled up again. The fifth pass's run counted the same mutant as a survivor (22 of 30), and so did the run with the assertions below, which ran beside a routing job and proved only two mutants equivalent (12 and 30). The check's analysis gives up after a time limit, so these verdicts can differ between runs of the same RTL.

On the RTL after release 1.0, whose every-pixel units changed for power (``runs/power_combined.rst``), one run of the check catches 23 of 30 again. Its survivors are the same mutants as above under other numbers (32, 26, 12, 25, 24 and 19 for 25, 27, 31, 26, 24 and 19), and mutant 6 is the row launch in the first BIST clock, which this run counted as a survivor. The comparison runs were not repeated on that RTL.

Assertions inside the RTL cannot answer these survivors. The mutant runs simulate the netlist that Yosys writes from the mutated RTL, and Yosys reads the RTL without its assertions. Five assertions that close the estimator and line-buffer unit gates, the statistics control gate and the SRAM macro gates a few clocks after the last work were tried on a working copy of 75ffc56 (``signoff run --only design,bench,mutants,coverage -j 6``). The bench runs passed with them, and all seven survivors survived, so they were not committed.

Checks on the netlist
---------------------

Three checks run on the gate-level netlist of the placed or final database, through ``scripts/power.mk`` with ``POWER_DB`` naming the database or a flat netlist. OpenROAD writes the netlist of a database without the cells that have no signal pins (fill and decap). The cell models are written from the typical Liberty by Yosys, with ``scripts/clock_gate_cells.v`` for the integrated clock gates and the kit's behavioural models for the SRAMs. Every master of the netlist must have a model that drives each of its outputs, and none may have an inout (the bus keeper ``sg13g2_sighold``), because a cell without a function would change the netlist's function silently. Antenna diodes keep their input-only models.

==============  ==============================================================  ===================================================
Target          Runs                                                            Passes when
==============  ==============================================================  ===================================================
``scan-shift``  a structural trace of the scan chains, then a shift simulation  eight chains hold every scan flop once, and each
                in Verilator                                                    scan output repeats its input after the traced
                                                                                length
``bist-power``  the ``bist`` run with the SAIF of its March C- interval, and    BIST power is at most 1.25 times full-load power
                ``workload_full``, both through report_power
``power``       the three workloads through report_power, every cell given a    the limits of Clock gating and power in the
                unit and a class by ``scripts/cell_classes.py``                 specification
==============  ==============================================================  ===================================================

Two more targets run on the final netlist through ``scripts/test.mk`` (``make scan-capture``, ``make bist-netlist``, both part of ``make own-checks``).

================  ============================================================  ===================================================
Target            Runs                                                          Passes when
================  ============================================================  ===================================================
``scan-capture``  the shift, then four random patterns, each loaded through     every flop captures the value that an evaluation
                  the chains, one ``scan_clk`` pulse with ``scan_en`` low and   of its D input from the loaded state and the
                  ``test_mode`` high, and an unload                             Liberty functions gives
``bist-netlist``  BIST entry, the three groups and exit with healthy SRAMs,     ``bist_done`` without ``bist_fail`` when healthy,
                  then with one stuck cell in each of the ten macros in turn,   ``bist_fail`` with exactly the faulty macro's
                  forced into the kit's model from the testbench, and the       status bit otherwise, and the bench run passes
                  bench's ``bist`` run on the netlist
================  ============================================================  ===================================================

The specification defines the shift settings of the test pins only. The capture settings (``test_mode`` high, ``scan_en`` low, one ``scan_clk`` pulse) are the customary ones, and the capture check is no ATPG: it is zero-delay and two-state, it holds resets inactive and mission inputs at 0, and it observes the SRAM outputs without predicting them. Its simulation and its evaluation take the cell functions from the same Liberty file. The stuck cell is rewritten at every falling clock edge, which a write-through read would not see, and the BIST uses none.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.py`` traces each chain in the netlist from port ``scan_in[i]`` through the SCD pin and the Q output of each scan flop to port ``scan_out[i]``, following buffers and inverters and counting the inverters. Cell functions are read from the Liberty. The trace fails when the netlist has other than eight chains, when a chain ends, branches or reaches another scan output, when a scan flop is on no chain or on two, and when an SCE pin is not driven from ``scan_en`` through buffers.

The netlist is then simulated in ``scripts/scan_bench.sv`` in shift mode. ``test_mode`` and ``scan_en`` are high, both resets are released, ``core_clk`` and ``axi_clk`` are held low and ``scan_clk`` runs at 40 ns. Every scan input receives its own pseudo-random sequence of 2L + 64 bits, where L is the length of the longest chain. The outputs are sampled and the inputs driven 10 ns after each falling edge of ``scan_clk``. A chain of length L\ :sub:`i` passes when every bit at its output from shift L\ :sub:`i` on equals the bit sent L\ :sub:`i` shifts earlier, inverted when the chain has an odd number of inverters. For a failing chain the bench also reports the delay and polarity at which the output does repeat the input, if there is one.

The simulation has no delays, so it shows the connection and the clocking of the chains in shift mode but not their timing, which STA covers in the shift mode. Capture is not simulated.

BIST power
~~~~~~~~~~

The BIST interval starts at the rise of ``A_BIST_EN`` of ``lb0a`` (first group) and ends at ``bist_done``. Verilator's SAIF writer counts every net from time zero, so ``scripts/power_sim.py`` simulates the ``bist`` run three times on one model: once whole, which must end with ``BENCH PASS``, and once cut at each end of the interval (``+saif_stop`` of ``scripts/power_bench.sv``). The SAIF of the interval is the difference of the two cut runs, net by net in toggles and high time, and its duration is the difference of their end times.

report_power runs at the typical corner in the func mode, with the placement estimate or a SPEF as for the workloads, and gives the standard cells and the SRAM macros separately. The limit is BIST power at most 1.25 times full-load power, each the sum of standard cells and macros, with full load taken from ``workload_full`` on the same netlist. The factor is that of the static IR-drop analysis of the power grid.

report_power weighs the state-dependent energy of an SRAM clock pin (80.0 pJ for a write of a line-buffer SRAM, when ``A_MEN`` and ``A_WEN`` are high and ``A_REN`` is low) with the product of the separate duty cycles of MEN, WEN and REN. For accesses that come in bursts this undercounts the macro power several times over. The bench therefore counts the state of MEN, WEN and REN at every rising edge of each SRAM clock pin, and the check weighs these counts with the Liberty energies. The limit must hold with both figures for the macros, the report_power figure and the counted one. The counted figure leaves out the energy of the address and data pins and the leakage of the macros.

Power with extracted parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``power`` and ``bist-power`` pass ``POWER_SPEF`` to ``scripts/power_check.py`` as ``--spef``. The SPEF is read with ``read_spef`` before report_power in place of the placement estimate, and the report states whether the wires come from the SPEF, from the placement estimate, or from nowhere (a netlist without placement). A SPEF that is named but missing fails the check, and so does a driver with loads that has no parasitics in the SPEF. Drivers of unloaded nets (unused inputs, unused SRAM outputs) and output pins on no net (the clock tree's dummy loads, ``clkload*``) are counted but allowed; a driver name that is not in the database counts as loaded. On the final database of 9c71163 the classification was run on eight names: two ``clkload`` outputs, an unused input and an unused SRAM output came out unloaded, a buffer output and a register input port loaded, and a cell and a pin that do not exist were marked not found, so a missing wire on either of the last four fails the check.

=======================================================================  ===================================================
Command                                                                  Results
=======================================================================  ===================================================
``make -f scripts/power.mk scan-shift POWER_DB=DATABASE``                ``build/power/scan``
``make -f scripts/power.mk bist-power POWER_DB=DATABASE``                ``build/power/sim``, ``build/power/report/bist``
``make -f scripts/power.mk power POWER_DB=DATABASE POWER_SPEF=SPEF``     ``build/power/sim``, ``build/power/report``
=======================================================================  ===================================================
