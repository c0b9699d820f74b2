# Enshi-LFM

Enshi-LFM is the LED flicker mitigation block of the camera SoC. It sits behind the front sensor's CSI-2 receiver and takes one HDR Bayer pixel a clock at 115.2 MHz, as four 12-bit sub-captures. It normalizes them to one 20-bit linear scale, flags pixels whose sub-captures disagree by more than a 16-point noise model allows, replaces a flagged pixel by its scaled maximum, and matches the level of every replaced pixel to its same-color neighbors with a gain that is smoothed along the line. The block never stalls, and every pixel leaves exactly two lines and 38 clocks after it entered. It is implemented in IHP SG13G2 as one flat level, `enshi_lfm`, with eight 512 x 64 line-buffer SRAMs and two 512 x 32 statistics SRAMs.

![routed block](runs/enshi_lfm_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the review of the plan in [doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/).

## Status

The block is not signed off. The figures below come from the fourth pass (`runs/fourth_pass.rst`): the RTL of the freeze (59a8dbd) taken from synthesis to `finish` with the flow of commit 0abf621, in the outline fixed at RTL freeze, at 8 threads. On its GDS, `signoff run signoff/enshi_lfm.toml -j 8 --record` ran from a copy of the working tree of that flow, whose bench already held the two cases that the RTL of the freeze fails. DRC had not ended when these figures were committed, and `make signoff` has not run as one command. The picture above is that GDS, drawn by `make picture-routed` (Metal1 to TopMetal1). Own checks are `make own-checks NUM_CORES=4` on the same `6_final.odb`. Figures of the third pass, the last full pass with a complete sign-off run (flow of f6282c9, SIGNOFF OPEN on mutants alone, DRC 0 markers), are in `runs/third_pass.rst`.

After the fourth pass, b1b1694 fixed two faults of the RTL that the extended bench found (a flush row ran on when a frame start brought a smaller width, and `EARLY_START` was missed after a one-pixel last line), and 855bcd3 returned the stream pins to the third pass's plan. No pass has ended on these commits yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pixel rate | 1000 permille | 1000 | `signoff run` bench, `workload_full`, `workload_partial` |
| Latency, fixed | at most 4840 clocks, spread 0 | 4838 in every run | same |
| Testbench | 12 runs pass | 12 of 12 on the RTL of b1b1694; on the RTL of the freeze `frame_edges` and `core_reset` fail (fourth pass) | `signoff run --only design,bench,mutants,coverage -j 4` on b1b1694 |
| Coverage | lines and branches 90 % | pass | same; in CI |
| Mutants | 85 % of the all draw | 22 of 30 (73 %), open; control draw passes | same |
| Setup, slow corner | 0 ns | -0.089 ns func and bist, `s_axis_tuser` to the register file's unit gate, open; +0.138 ns in the third pass | `signoff run` slack |
| Hold | 0 ns, a few tens of ps kept | +0.021 ns func and bist, +0.008 ns shift, both at fast; the margin is open | same |
| Slew and capacitance | Liberty limits | pass (28 of 28) | `signoff run` electrical |
| Clock slew, port skew | 150 ps, 0.5 ns | 226.88 ps at typ on 3 clock pins of `u_regs.smax_factor`, port skew 0.849 ns at slow (`u_window.slot_pointer`), both open | `signoff run` clocks |
| Clock trees balanced | axi_clk and core_clk means within 0.2 ns | 0.050 ns at slow, 0.021 ns at fast (third pass 0.316 ns at slow) | `scripts/clock_arrivals.tcl` |
| IR drop | 1.6 % at full load per rail | VDD 9.40 mV (0.78 %), VSS 8.82 mV (0.73 %); tap currents in `runs/fourth_pass.rst` | `signoff run` ir |
| LVS, routing, antenna | kit's deck, specification's limits | pass (11 of 11, 6 of 6, 1 of 1) | `signoff run` lvs, routing, antenna |
| DRC | kit's deck | not ended at this commit; 0 markers over 862 rules in the third pass | `signoff run` drc |
| Placement, parasitics, corners, grid, macros, equivalence, crossings, SDC, constraints, exceptions, power, size, structure, rtl | specification's limits | pass | `signoff run` |
| Overall | SIGNOFF PASS | not reached: slack, clocks, bench, gatesim fail and mutants open on the fourth pass | `signoff run` |
| Utilization, outline | 56 +- 1 %, 1.5:1, die 4,395,000 to 4,431,000 um2 | 56.15 %, core 2544.48 x 1697.22 um (1.499), die 4,415,878 um2; 9 of 10 items pass, the pin-side item fails because it judges the pin plan of 855bcd3 | `scripts/check_floorplan.py` on `6_final.odb` |
| Cells | planned about 31,000, corrected to about 49,000 placed | 48,554 routed (fill, taps, diodes and SRAMs left out; 48,654 on the third pass by the same count) | specification, Size |
| Scan | 8 chains | 8 chains, 6,478 flops; shift passes, capture of 4 patterns passes (25,912 flop captures, 0 mismatches) | `make own-checks` (`scan-shift`, `scan-capture`) |
| BIST on the netlist | done without fail, the faulty macro alone with a stuck cell | 12 of 12 runs pass: `bist_done` 15,378 clocks after `bist_en` with status 0x00010000; a stuck cell in each of the ten SRAMs in turn sets `bist_fail` and that macro's bit alone; the frame after the exit matches the model (918 pixels) | `make own-checks` (`bist-netlist`) |
| Hand-off views | stand-alone SDC equal to the project's constraints; LEF and Liberty as planned | SDC of each mode and corner equal in worst slack and endpoint counts to 0.1 ps; pin sides, layers and obstructions as planned; Liberty arcs within the port budgets by 0.175 ns (slow) and 0.089 ns (fast) at worst | `make -f scripts/views.mk view-sdcs view-checks` on the fourth pass's database and abstracts |
| Flops behind clock gates | at least 92 % | 98.32 % (6,369 of 6,478) | `make own-checks` (`clock-gates`) |
| Control outputs known after reset | none unknown | none (0 unknown in 30 samples) | `make own-checks` (`xcheck`) |
| Idle and partial-load power | 15 %, 45 % | idle 9.3 %, partial 61.7 %, open; every unit but the gain match 59.4 % against 40 %, open; full load 43.81 mW of standard cells and 2.05 mW of SRAMs | `make own-checks` (`power`) |
| BIST power, SRAM enables | 1.25 x, 45 % | BIST 0.68 x full load (SRAMs by report_power) and 0.77 x (by counted accesses); SRAM enables at most 40.0 % of any 2,400 clocks, none between frames | `make own-checks` (`bist-power`, `sram-enables`) |

Worst paths of the fourth pass's sign-off run (the five of each mode and check, with launch and capture arrivals and the largest step of each, are in `runs/fourth_pass_paths.txt`, written by `scripts/path_summary.py`):

| Mode | Check | Slack ns | Start | End | What limits it |
|---|---|---|---|---|---|
| func, bist | setup, slow | -0.089 | `s_axis_tuser` | `u_regs.u_core_unit_gate` (gate enable) | the port's 3.5 ns budget and the wire from the west pins to the register file |
| func, bist | setup, slow | -0.016 | `u_frame_timing.row_phase[1]` | `u_window.g_slot[1].upper_value[15]` | row-phase decode to the window's slot select, 8.05 ns of data path |
| func, bist | setup, slow | 0.000 | `u_gain_match.s1_neighbor_flag[0]` | `u_gain_match.s2_group_sum[18]` | the neighbour-sum adder of the gain match |
| func, bist | hold, fast | +0.021 | `core_rst_n` | `u_window.centre_write` | the reset port's minimum delay against the tree's arrival |
| shift | setup, slow | +12.44 | `axi_rst_n` | `u_regs.noise_q[0][10]` | 25 MHz leaves 40 ns |
| shift | hold, fast | +0.008 | `core_rst_n` | `u_window.centre_write` | as in func, with shift's port delays |

Closed: the outline fixed at RTL freeze and utilization of the routed block, the extended testbench on the fixed RTL, coverage, the power measurement on one sensor scene with every cell attributed to a unit and a class, stand-alone SDC of each mode and corner and the checks of the views, scan capture and BIST on the netlist, LVS, IR drop, routing and electrical checks of the fourth pass, and the balance of the two clock trees.

Open, each in `signoff/pending` with its figure and cause: the mutant score, setup at the register file's unit gate and the clock slew and port skew of the fourth pass, the hold margin, and partial-load and every-pixel power (attempt 1, line-buffer pair gates and a leaner estimator delay, read 60.4 % against 59.9 % on tree databases and did not land, `runs/power_attempt1.rst`). Not run: a full pass and sign-off on the RTL fixes of b1b1694 (started, not ended at this commit), the end of the fourth pass's DRC, the kit's density rules, and `make signoff` as one command.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `enshi_lfm` |
| model/ | reference model (`lfm_model.py`) and the generator of the test cases (`make_cases.py`) |
| tb/ | self-checking testbench `enshi_lfm_tb`, 12 runs selected by `+test=NAME` |
| tests/cases/ | test inputs and expected outputs written by `model/make_cases.py` |
| constraints/ | SDC by mode: `func`, `shift`, `bist`, and the flow's own |
| flow/ | OpenROAD-flow-scripts configuration and the floorplan, macro, pin, power-grid, scan, placement and clock-tree hooks |
| scripts/ | the project's own checks: floorplan and scan targets, workload power with its unit and class split, clock-gate coverage, SRAM enables, four-state reset check, scan capture, BIST on the netlist, stand-alone SDC and view checks |
| signoff/ | sign-off configuration, the specification's limits and the list of open items |
| doc/ | specification, interface, design review, verification, integration notes |
| runs/ | the table of runs, a record of each run that decided something, and report excerpts |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, Yosys with its built-in `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: what `.ci/run` runs on every landing |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow, stage by stage, in `build/flow` |
| `make eco` | three ECO rounds on the routed database (`flow/eco.tcl`): two in func (rebuffer chains out, far clock sinks on copies of their leaf buffer, repeaters of loaded SRAM outputs moved, weak drivers sized up, setup by sizing and swaps, hold), then hold in shift at the fast corner alone, each on parasitics from an extraction in its own session (`flow/extract.tcl`); `ECO_SPEF_DIR=` names the parasitics folder of a sign-off run for the first round |
| `make timing STAGE=... SPEF=...` | timing of one database in mode func, with extracted wires when SPEF is given |
| `make views` | hand-off views: GDS, netlist, SPEF, LEF and Liberty per corner, and an SDC of each mode and corner with plain numbers, checked against the project's constraints and the pin plan (`scripts/views.mk`) |
| `make own-checks` | scan shift and capture, power, clock gates, SRAM enables, BIST power, BIST on the netlist, four-state check and floorplan on `6_final.odb` |
| `make signoff` | the block from a clean checkout to GDS, `signoff run` and the own checks; runs outside CI |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, scan chains and routing layers of the placed design |
| `make -f scripts/power.mk power` | standard-cell power of the three workloads on the placed netlist, with the ratios |
| `make -f scripts/power.mk clock-gates sram-enables xcheck` | clock-gate coverage, SRAM enables per line, four-state reset check |
| `python3 model/make_cases.py` | writes `tests/cases/` again |
| `signoff run signoff/enshi_lfm.toml` | the whole sign-off |
