Enshi-LFM integration notes
===========================

Enshi-LFM is delivered as one flat hard block, ``enshi_lfm``, in IHP SG13G2, with its ten SRAM macros inside. It sits behind the front sensor's CSI-2 receiver, takes one pixel a clock on ``core_clk`` at 115.2 MHz, and is programmed over AXI4-Lite on ``axi_clk`` at 57.6 MHz. The hand-off views are the GDS, the netlist, the SPEF, the SDC of each mode, the abstract LEF, and Liberty at the slow and fast corners. Ports and registers are specified in *Enshi-LFM interface*, and the function, clocks, resets and modes in *Enshi-LFM specification*. These notes give what the SoC must provide around the block and what it can rely on.

The outline, the pins and the supply taps are given for the fixed outline of 2567.52 x 1719.90 um, as the flow configuration and its floorplan scripts place them. Every measured figure comes from release 1.5, commit f3834ff. Release 1.5 is release 1.4 with the two clock trees balanced on the routed wires: each func ECO round delays the earlier tree at its root, after its clock multiplexer, when the mean register clock arrivals at the slow corner lie more than 0.1 ns apart (``flow/eco.tcl``), and a net that the last round's extraction splits is routed again before finish (``flow/reroute_nets.tcl``). Its RTL, constraints, ports, pins, outline, grid, placement and clock tree stage are those of release 1.4. Its layout was built in a clone of commit 6372f8c that took release 1.4's results up to the fill stage and ran the five ECO rounds, and then in a clone of commit f3834ff that took those results, where ``make signoff NUM_CORES=8`` routed the split net again, wrote the views and ran ``signoff run``. The figures are taken from that sign-off run and from ``make own-checks NUM_CORES=4`` on a copy of the clone. The measured figures stand in tables of their own, headed as measured.

Clocks
------

==========  =========  =====================  =====================================================
Clock       Period     Source in the SoC      Inside the block
==========  =========  =====================  =====================================================
core_clk    8.68 ns    SoC clock generator    clock multiplexer, then the core_clk tree
axi_clk     17.36 ns   core_clk divided by 2  clock multiplexer, then the axi_clk tree
scan_clk    40 ns      test pin               second input of both multiplexers
==========  =========  =====================  =====================================================

The block receives ``axi_clk`` on a port of its own, as a full clock, and never divides ``core_clk`` itself. Each port enters a clock multiplexer (``lfm_clock_mux``) that passes ``scan_clk`` instead while ``test_mode`` is high, and the block's trees are built below the multiplexers. The SDC declares ``axi_clk`` as a clock on its port with a period of 17.36 ns and its rising edge at time zero, the same time zero as ``core_clk``. The block is therefore timed on the assumption that every rising edge of ``axi_clk`` at its port coincides with a rising edge of ``core_clk`` at its port. Which of the two core edges it is does not matter, because events passed from core to axi are held for two core clocks and requests from axi to core are toggles.

Every path between the two clocks is a timed synchronous path, and the block has no synchronizer. The SoC must therefore meet the following.

- ``axi_clk`` is ``core_clk`` divided by two in the SoC, with 50 % duty cycle and rising edges aligned to rising edges of ``core_clk``.
- At the block's ports, the rising edge of ``axi_clk`` lies within the window of the measured table below, counted from the matching rising edge of ``core_clk``, with the SoC's own variation included. The Liberty views hold only port arcs, so the crossings inside the block cannot be checked from them at SoC level and must be covered by this window.
- In the SoC's constraints ``axi_clk`` is a generated clock (``-divide_by 2``) of ``core_clk`` at the divider, and the two clocks are never declared asynchronous or exclusive.
- Clock jitter and uncertainty stay within what the block was signed off with, 0.25 ns for setup and 0.05 ns for hold on every clock.

``scan_clk`` reaches no register while ``test_mode`` is low. For its own tree the SoC takes the mean arrivals below as the insertion delay behind the two clock pins. The specification balances the axi_clk tree to the core_clk tree within 0.2 ns of mean sink arrival. Release 1.5 meets that at the slow, typical and fast corners. The window below is what the routed block allows.

Clock arrival at the register clock pins, measured (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Arrivals are counted from the clock port, with the SDC's ``sg13g2_buf_2`` driving it, and taken midway between the early and late arrival, which is the arrival without the 5 % derate. Clock gates are not counted as sinks.

============  ========  ===========  =========  =========  =========  =========
Corner        Clock     Sinks        Mean ns    Min ns     Max ns     Spread ns
============  ========  ===========  =========  =========  =========  =========
slow          core_clk  5,508 flops  3.539      3.210      4.228      1.018
slow          core_clk  12 SRAM CLK  3.421      3.219      3.541      0.321
slow          axi_clk   583 flops    3.503      3.335      3.540      0.206
typical       core_clk  5,508 flops  2.203      1.992      2.696      0.704
typical       core_clk  12 SRAM CLK  2.138      2.007      2.234      0.227
typical       axi_clk   583 flops    2.184      2.079      2.209      0.130
fast          core_clk  5,508 flops  1.445      1.304      1.819      0.515
fast          core_clk  12 SRAM CLK  1.408      1.320      1.492      0.171
fast          axi_clk   583 flops    1.452      1.385      1.469      0.084
============  ========  ===========  =========  =========  =========  =========

The mean of the axi_clk flops lies 0.036 ns before that of the core_clk flops at the slow corner, 0.019 ns before at typical and 0.007 ns after at fast, within the specification's 0.2 ns at every corner. Every port register lies within the specification's 0.5 ns of its clock's mean. The latest on core_clk are eight shadow settings that ``core_rst_n`` clears (bits 24, 25, 27, 30, 31, 33 and 34 of ``u_regs.black`` and ``u_regs.ratio[33]``), 0.294 ns after the core_clk mean at slow. The earliest on core_clk is ``u_regs.smooth_shift[2]``, 0.306 ns before the mean, and the earliest on axi_clk is ``u_regs.axi_reset_q``, 0.168 ns before its mean. The latest flops of the spread are line-buffer read registers (``u_line_buffer.u_lb1b.dout``), 0.689 ns after the mean at slow, which no port reaches. The port budgets below were met at sign-off with these arrivals.

Crossing slack and port window, measured (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slacks are the worst of mode func, on the sign-off SPEF of each corner. A delay of ``axi_clk`` at its port against ``core_clk`` reduces the hold slack from core to axi and the setup slack from axi to core, and an advance reduces the other two. The window is the smaller of each pair.

============  ==============  ==============  ==============  ==============  ==============================
Corner        core to axi     core to axi     axi to core     axi to core     axi_clk port edge against
              setup ns        hold ns         setup ns        hold ns         core_clk port edge
============  ==============  ==============  ==============  ==============  ==============================
slow          +0.60           +0.48           +3.65           +0.31           0.31 ns early to 0.48 ns late
typical       +2.57           +0.26           +5.56           +0.16           0.16 ns early to 0.26 ns late
fast          +3.15           +0.11           +6.61           +0.10           0.10 ns early to 0.11 ns late
============  ==============  ==============  ==============  ==============  ==============================

Across the three corners the ``axi_clk`` port edge must therefore lie between 0.10 ns before and 0.11 ns after the ``core_clk`` port edge. Both bounds come from the fast corner. The early bound is set by the hold of the statistics read address, which core_clk copies from the register file (``u_regs.stats_read_index`` to ``u_tile_stats.u_ts0.read_addr_q``), and the late bound by the hold of ``u_regs.status_q[1]``, which axi_clk takes from core_clk state. With the two trees balanced, the hold of both directions ends near the ECO's hold margin of 0.07 ns at fast, so the window is narrower than release 1.4's (0.27 ns early to 0.14 ns late), whose late axi_clk tree left the axi-to-core holds 0.27 ns. At the typical and fast corners the worst core-to-axi setup path ends at ``u_regs.s_axil_arready``, and at slow at ``u_regs.s_axil_rdata[3]``.

Resets
------

==========  =========  ===============================================================
Reset       Clock      Clears
==========  =========  ===============================================================
core_rst_n  core_clk   pixel pipeline, line-buffer, statistics and gain state, frame
                       counter, shadow settings, BIST engine
axi_rst_n   axi_clk    register file, ``COMMIT.PENDING`` (to 1), interrupt, AXI4-Lite
                       slave
==========  =========  ===============================================================

Both resets are active low and must be asserted and released synchronously to their own clocks, within the port budgets below, because the block has no reset synchronizer. They act on the flops' asynchronous reset pins, and the flops whose outputs enter the other domain are reset through their data inputs. The clock must therefore run while a reset is asserted. A reset of one clock of its own domain is enough, and reaches both domains as *Enshi-LFM specification* (Resets) describes.

No order between the two resets is required. Either can be asserted alone, and both together return the whole block to its reset state. After a reset of either domain the first frame start copies the register file to the shadow settings without a commit.

While ``core_rst_n`` is low, register accesses are served, reads of the statistics window are not accepted, and a statistics read accepted before the reset completes with SLVERR. In the first clock after its release the clock gates are still open, the state registers keep their reset values and the shadow settings take the register file. A statistics read in that clock is accepted and served with zero data, because both banks are invalid. Pixels are discarded until the next frame start (``s_axis_tuser``), which starts a frame and copies the register file again.

While ``axi_rst_n`` is low, no AXI4-Lite transfer is accepted, and one in progress when the reset asserts is dropped. The pipeline finishes its frame on the shadow settings, and the next frame start copies the register file as it then stands. The specification states nothing about the first clock after the release. In the register file as designed, a transfer can be accepted from the first ``axi_clk`` edge at which ``axi_rst_n`` is high.

Modes and test
--------------

======  =========  =======  ==================================  ===================
Mode    test_mode  scan_en  bist_en                             Clocks timed
======  =========  =======  ==================================  ===================
func    0          0        0                                   core_clk, axi_clk
shift   1          1        held by the tester, timed as input  scan_clk
bist    0          0        axi_clk input, timed                core_clk, axi_clk
======  =========  =======  ==================================  ===================

``test_mode`` is a static pin. It is not timed, so it must settle before the clocks run in the new mode.

Scan shift
~~~~~~~~~~

1. Hold ``test_mode`` high for the whole test. It selects ``scan_clk`` in both clock multiplexers and enables every clock gate.
2. Hold ``core_rst_n`` and ``axi_rst_n`` high, because they reach the flops' asynchronous reset pins in every mode. The shift mode times them against ``scan_clk`` with a 20 ns budget.
3. Hold ``scan_en`` high and run ``scan_clk`` at 25 MHz (40 ns) or slower. Drive ``scan_in[7:0]`` and sample ``scan_out[7:0]`` within the budgets of the shift table below.
4. Keep the mission ports steady. The shift mode keeps their mission budgets against ``scan_clk``.

Scan replaces every flop. Chain 0 holds the axi_clk domain and chains 1 to 7 the core_clk domain, so no chain crosses between the two trees, and the chains are stitched by placement. The SRAMs are on no chain. Capture (one ``scan_clk`` pulse with ``scan_en`` low and ``test_mode`` high) is not a timed mode.

Memory BIST
~~~~~~~~~~~

1. Hold ``test_mode`` and ``scan_en`` low, run both functional clocks and release both resets.
2. Raise ``bist_en`` on the register bus's budget and hold it high for the whole test. It is captured by one ungated axi_clk flop.
3. On its rising edge the sequencer blocks every functional SRAM enable, waits four idle clocks, raises ``A_BIST_EN`` of every SRAM and ``B_BIST_EN`` of the statistics SRAMs, waits four more and runs March C- at the core clock in three groups (``lb0a`` to ``lb1b``, ``lb2a`` to ``lb3b``, then ``ts0`` and ``ts1``, written through port B and read through port A).
4. Wait for ``bist_done``. ``bist_fail`` is valid with it and is the OR of the ten fail bits, which ``BIST_STATUS`` holds one per SRAM beside ``DONE`` and ``BUSY``.
5. Lower ``bist_en``. The exit mirrors the entry, with four idle clocks on each side of the fall of ``A_BIST_EN``. ``bist_done`` and ``bist_fail`` then clear, and the pipeline waits for the next frame start as after a core reset.

Register accesses are served while BIST runs, and settings written then are held and follow the usual commit rule. Statistics reads are not accepted, and one accepted before BIST started completes with SLVERR. The output stream is not specified while BIST runs.

Test figures, measured (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ==========================================================
Item                            Value
==============================  ==========================================================
Chain lengths, chains 0 to 7    583, 786, 787, 787, 787, 787, 787, 787 (6,091 flops)
Longest load at 25 MHz          787 shifts, 31.48 us
Scan shift                      1,638 shifts at 40 ns on the routed netlist, no mismatch
Scan capture                    4 patterns on the routed netlist, 24,364 flop captures
                                compared (10,911 of them change the loaded value), no
                                mismatch
BIST run time                   ``bist_done`` 15,378 core clocks after ``bist_en`` rose, on
                                the RTL and on the routed netlist, groups at clocks 12 to
                                5131, 5132 to 10251 and 10252 to 15371
BIST fault detection            on the routed netlist, a healthy run, one stuck-at cell in
                                each of the ten SRAMs, and two stuck address bits and two
                                stuck data bits of port B of ``ts0`` and ``ts1``, each
                                fault reported in its SRAM's own ``BIST_STATUS`` bit
BIST power                      0.82 times full load by report_power, 0.93 times with
                                the SRAM accesses counted, against 1.25
Fault coverage                  not measured
==============================  ==========================================================

Port budgets and views
----------------------

Each budget is the time outside the block, counted from the clock at the block's registers, which the SDC takes at the register nearest the mean arrival at every corner (``at_mean_arrival``). Every minimum is 0 ns. Inputs must therefore hold until that clock edge, and outputs are held only until it. Inputs are driven by ``sg13g2_buf_2`` and outputs load 20 fF in every mode. Fanout is held to 8.

=====================================================  =========  ===========  ===========
Ports in func and bist                                 Clock      Input ns     Output ns
=====================================================  =========  ===========  ===========
s_axis_*                                               core_clk   3.5
m_axis_*                                               core_clk                3.9
s_axil_*                                               axi_clk    8.7          8.7
irq, bist_done, bist_fail                              axi_clk                 8.7
bist_en (bist only, held low in func)                  axi_clk    8.7
core_rst_n                                             core_clk   4.34
axi_rst_n                                              axi_clk    8.68
scan_in[7:1], scan_out[7:1]                            core_clk   4.34         4.34
scan_in[0], scan_out[0]                                axi_clk    8.68         8.68
=====================================================  =========  ===========  ===========

=====================================================  =========  ===========  ===========
Ports in shift                                         Clock      Input ns     Output ns
=====================================================  =========  ===========  ===========
scan_in, scan_out                                      scan_clk   8.7          8.7
s_axis_*                                               scan_clk   3.5
m_axis_*                                               scan_clk                3.9
s_axil_*, bist_en, irq, bist_done, bist_fail           scan_clk   8.7          8.7
core_rst_n, axi_rst_n                                  scan_clk   20.0
=====================================================  =========  ===========  ===========

``test_mode`` and ``scan_en`` are held by the case analysis of each mode. Outside shift the scan ports carry nothing that the SoC samples, so they keep half a period of their chain's clock.

The block was timed at sign-off at the corners below, with 5 % on-chip variation on cell and net delays (early 0.95, late 1.05) and the uncertainty given under Clocks. The kit's capacitance rules are nominal, and the slow and fast corners take 1.12 and 0.88 times the capacitance.

=================  ========  =======================  ===========  ============  ==================================
Corner             Role      SRAM Liberty             Supply       Wires         Views and use
=================  ========  =======================  ===========  ============  ==================================
slow_1p08V_125C    slow      slow_1p08V_125C          1.08 V       max RC        Liberty view, setup
typ_1p20V_25C      typical   typ_1p20V_25C            1.20 V       nominal       power, IR drop and clock slew at
                                                                                 sign-off, no Liberty view
fast_1p32V_m40C    fast      fast_1p32V_m55C          1.32 V       min RC        Liberty view, hold
=================  ========  =======================  ===========  ============  ==================================

The Liberty views model the block with the SDC's driver and load at every port. The SoC retimes the ports with its own.

Physical
--------

Outline and pins
~~~~~~~~~~~~~~~~

The origin is the lower-left corner of the die.

==============  ==============================================================
Item            Value
==============  ==============================================================
Die             0 0 2567.52 1719.90 um (4,415,878 um2)
Core            11.52 11.34 2556.00 1708.56 um, 5301 sites by 449 rows
Margins         11.52 um east and west, 11.34 um north and south
==============  ==============================================================

==============================================  =======  ========  =========  ============================  ============================
Pins                                            Count    Edge      Layer      Span (um)                     Placed, release 1.5 (um)
==============================================  =======  ========  =========  ============================  ============================
s_axis_*                                        51       west      Metal3     whole edge                    y 238.14 to 626.22
m_axis_*                                        27       east      Metal3     y 0 to 859.95                 y 837.90 to 859.74
all other signal ports                          133      south     Metal2     x 1065.01 to 2547.52          x 1065.12 to 1742.88
VDD, VSS                                        5 each   north     TopMetal2  see supply taps               see supply taps
==============================================  =======  ========  =========  ============================  ============================

The south edge carries the AXI4-Lite, interrupt, BIST, scan, test, clock and reset pins. The west pins may lie anywhere on their edge and the east pins on the lower half of theirs. The south pins start 20 um east of the statistics pair (``ts0`` and ``ts1``, in the south-west corner) and end 20 um short of the south-east corner. The position of each pin within its span is set by the pin placer. The placed column gives the pin centres of the release 1.5 layout, the same as release 1.4's, and its LEF gives every pin.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

Signals route on Metal2 to Metal5, and Metal1 holds the cell rails. The supply grid uses Metal1 rails, Metal5 straps over each SRAM, and TopMetal1 (vertical) and TopMetal2 (horizontal) straps 6 um wide every 90 um over the whole core. Every metal layer of the kit is therefore used, and the abstract LEF obstructs Metal1 to TopMetal2 over the whole outline. The SoC routes nothing over the block, and its supply reaches the block only at the ten taps.

The TopMetal1 straps run out to the north and south edges of the die, and the TopMetal2 straps to the east and west edges. SoC wires of other nets on those layers must keep the kit's spacing from the outline there.

Supply taps
~~~~~~~~~~~

The block has one supply domain. The SRAM supplies ``VDD!`` and ``VDDARRAY!`` are joined to VDD and ``VSS!`` to VSS. Each rail enters at five TopMetal2 pins on the north edge, each 6.00 um wide and 11.34 um deep (y 1708.56 to 1719.90 um). Each pin lies over a TopMetal1 strap of its net and drops onto it through one TopVia2 array.

=====  ======================  ======================
Tap    VDD x (um)              VSS x (um)
=====  ======================  ======================
0      73.52 to 79.52          28.52 to 34.52
1      703.52 to 709.52        658.52 to 664.52
2      1333.52 to 1339.52      1288.52 to 1294.52
3      1873.52 to 1879.52      1918.52 to 1924.52
4      2503.52 to 2509.52      2548.52 to 2554.52
=====  ======================  ======================

Supply current and IR drop, measured (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Full load is the ``workload_full`` run at the typical corner, 29.87 mW with 2.06 mW in the SRAMs, or 24.89 mA per rail at 1.2 V. Each tap's current is the current through its TopVia2 array in the sign-off IR run, and the five add up to the rail's current. The taps are those of the table above.

=====  =============  ===========  =============  ===========
Tap    VDD full load  VDD x 1.25   VSS full load  VSS x 1.25
=====  =============  ===========  =============  ===========
0      4.127 mA       5.16 mA      3.928 mA       4.91 mA
1      5.887 mA       7.36 mA      6.139 mA       7.67 mA
2      4.869 mA       6.09 mA      4.648 mA       5.81 mA
3      5.854 mA       7.32 mA      6.182 mA       7.73 mA
4      4.155 mA       5.19 mA      3.995 mA       4.99 mA
all    24.89 mA       31.11 mA     24.89 mA       31.11 mA
=====  =============  ===========  =============  ===========

At idle the standard cells draw 0.585 mW, 2.1 % of their full load (own power check, typical corner).

The specification's limit is a static drop under 2 % of the 1.2 V supply per rail at 1.25 times full-load power, from the SoC's supply to every cell. The drops of the SoC grid and of the block add, so the limit is shared between them. The block's drop is counted from ideal sources at its five taps and scales with current, so the share left to the SoC is 2 % less 1.25 times the block's drop at full load. The block's own sign-off holds it to 1.6 % at full load, the whole limit, so this share rests on the measured drop and must be checked again on every layout.

======  ===============================  ===================  ==========================
Rail    Block, full load                 Block, 1.25 x        Left to the SoC, 1.25 x
======  ===============================  ===================  ==========================
VDD     5.66 mV (0.472 %), worst at      7.08 mV (0.590 %)    16.92 mV (1.410 %)
        (1829.76, 423.36) um
VSS     5.85 mV (0.487 %), worst at      7.31 mV (0.609 %)    16.69 mV (1.391 %)
        (1058.40, 449.82) um
======  ===============================  ===================  ==========================

The SoC grid must therefore deliver every tap within 1.39 % (VSS) and 1.41 % (VDD) of the supply at 31.1 mA per rail, with the tap currents above.

Programming
-----------

The register map, the AXI4-Lite protocol and the cases where requests meet are in *Enshi-LFM interface* (sections AXI4-Lite slave and Registers). The copy of the settings at a frame start and the commit rule are in *Enshi-LFM specification* (Settings and commit). Software brings the block up after both resets are released, and the settings apply from the first frame start after the commit.

Open and not checked
--------------------

==============================  ==============================================================
Item                            State
==============================  ==============================================================
Metal density                   Not checked. The block holds no metal fill on any layer and the
                                kit's density rules were not run on it. Chip-level fill must
                                cover the block's area on the merged layout, since the abstract
                                obstructs every layer, and the density check runs there.
Mutant score                    Open, 25 of 30 caught (83.3 %, one more proved equivalent and
                                one set aside by the check's rule) against 85 %, control draw
                                17 of 20 (release 1.5). Survivors 12, 25, 27 and 28 are the
                                mutations that were found to change no specified output in
                                release 1.2. Survivor 6 leaves BIST out of the frame timing's
                                row launch, which release 1.4's run set aside. Each is
                                answered in *Verification*, Mutant survivors.
Partial-load power              Open, 56.1 % of full load against 45 % (release 1.5).
Unit power budgets              Open, seven units over their partial-load budgets, all but the
                                frame timing, gain match, memory BIST and register file
                                (release 1.5, specification, Power budget).
Utilization                     Open, 53.90 % of the core against 56 +- 1 % (release 1.5).
Frame start in flush rows       Simulated on the RTL of release 1.5. Frames start in and after
                                the flush rows in parts 3 to 7 of run ``malformed`` and in run
                                ``frame_edges``, and the rows run as *Enshi-LFM specification*
                                (Pixel timing and latency) states.
Tree balance                    Met at the slow, typical and fast corners (release 1.5, Clock
                                arrival at the register clock pins), and checked on every
                                layout by ``make clock-balance``.
Port window of axi_clk          0.10 ns early to 0.11 ns late at fast (release 1.5), narrower
                                than release 1.4's 0.27 ns early to 0.14 ns late, because both
                                directions of the crossings end near the ECO's hold margin. A
                                trial ECO with a hold margin of 0.25 ns on the crossings gave
                                0.24 ns on each side; it was not built to GDS.
Scan capture                    Not timed. Only shift is a timed test mode. Capture was
                                simulated on the routed netlist (see Test figures).
Fault coverage                  Not measured.
DRC                             Passes, 0 markers in every part of the kit's deck but the
                                density rules, which were not run (release 1.5).
Fixed outline                   Routed in release 1.5, whose sign-off run passed every check
                                but the mutant score.
Hand-off views                  Written from release 1.5's routed database and checked, each
                                corner's timing view in a session of its own: the stand-alone
                                SDC of each mode and corner gives the slack and endpoint
                                counts of the project's constraints, and the Liberty arcs keep
                                within the port budgets by 0.398 ns (slow) and 0.130 ns (fast)
                                at worst.
==============================  ==============================================================

Sources of the measured figures
-------------------------------

================================  ================================================================
Figures                           Source
================================  ================================================================
Clock arrival and crossings       ``scripts/clock_arrivals.tcl`` in OpenROAD on ``6_final.odb`` of
                                  release 1.5, once for each of the three corners with that
                                  corner's Liberty of the cells and both SRAMs and the SPEF of the
                                  release's sign-off run (``parasitics/``, the typical SPEF being
                                  the nominal extraction), mode func
Port registers                    the clock pins that the timing audit of that run lists as port
                                  registers (``timing/func/slow_1p08V_125C/audit.tsv``), with the
                                  arrivals above
Placed pins                       ``6_final.def`` written from ``6_final.odb`` of release 1.5
Tap current                       the five TopMetal1 to TopMetal2 rows above the core in that run's
                                  ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``
IR drop                           ir check of that run (``ir/VDD.log``, ``ir/VSS.log``, and the
                                  ``ir/*.voltage.csv`` tables for the worst point)
Full-load power                   power check of that run, summed over its table of instances
                                  (``power/instances.tsv``)
Chains, scan shift and capture,   ``make own-checks`` on ``6_final.odb`` of release 1.5 (scan
BIST on the netlist, BIST power,  shift, scan capture, BIST on the netlist, BIST power and the
idle and partial-load power       power breakdown)
BIST run time                     run ``bist`` of the testbench in that sign-off run, and the BIST
                                  runs on the netlist above
Utilization                       ``scripts/check_floorplan.py`` on ``6_final.odb`` of release
                                  1.5, within ``make own-checks``
Liberty margins                   the views check of ``make signoff`` (``scripts/check_views.py``)
================================  ================================================================

The clock arrivals of one corner were measured as follows (slow shown, the typical and fast corners alike with their own Liberty and SPEF).

.. code-block:: sh

   ARRIVAL_LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
   ARRIVAL_ODB=build/flow/results/ihp-sg13g2/enshi_lfm/base/6_final.odb \
   ARRIVAL_SPEF=build/signoff/enshi_lfm/parasitics/slow_1p08V_125C.spef \
   ARRIVAL_SDC=constraints/enshi_lfm_func.sdc \
   openroad -no_init -no_splash -threads 1 -exit scripts/clock_arrivals.tcl

The tap currents were read from the sign-off run's folder with the line below (1708.56 um is the top edge of the core).

.. code-block:: sh

   awk -F, '$1 == "TopMetal1" && $4 == "TopMetal2" && $6 > 1708.56' ir/VDD.current.csv ir/VSS.current.csv
