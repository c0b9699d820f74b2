# Enshi-LFM

Enshi-LFM is the LED flicker mitigation block of the camera SoC. It sits behind the front sensor's CSI-2 receiver and takes one HDR Bayer pixel a clock at 115.2 MHz, as four 12-bit sub-captures. It normalizes them to one 20-bit linear scale, flags pixels whose sub-captures disagree by more than a 16-point noise model allows, replaces a flagged pixel by its scaled maximum, and matches the level of every replaced pixel to its same-color neighbors with a gain that is smoothed along the line. The block never stalls, and every pixel leaves exactly two lines and 38 clocks after it entered. It is implemented in IHP SG13G2 as one flat level, `enshi_lfm`, with eight 512 x 64 line-buffer SRAMs and two 512 x 32 statistics SRAMs.

![routed block](runs/enshi_lfm_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the review of the plan in [doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/).

## Status

The block is not signed off: the mutant score, partial-load power with the units' budgets and the routed utilization are open (see below). Release 1.1 is commit 7b1914a. It lowers the block's power with a designed clock tree and power changes in the every-pixel units and the register file, and keeps the function, ports, latency and outline of release 1.0 (commit 75ffc56, `runs/clean_checkout.rst`). The figures below come from one `make signoff NUM_CORES=8` from a clean checkout of 7b1914a (`runs/release_1_1.rst`) unless a row names release 1.0. That command built the block from the RTL to GDS, wrote the views and started `signoff run signoff/enshi_lfm.toml -j 8`. Its DRC had not ended when the command was stopped, so the rest of the target's recipe ran again in the same clone with every flow result up to date: `signoff run signoff/enshi_lfm.toml -j 8 --record` and `make own-checks NUM_CORES=8`. The second sign-off run ended SIGNOFF OPEN with 27 checks passed and only the mutant score open, DRC included with 0 markers in every part of the deck, and it wrote `runs/signoff.csv`. Commits after 7b1914a change records, documents, `runs/signoff.csv`, `signoff/pending`, the testbench, the model and the generated test cases only. The testbench, coverage and mutant rows come from `signoff run signoff/enshi_lfm.toml --only design,bench,gatesim,coverage,mutants -j 8` on commit a0bc7a4, with the bench that checks the specified output of faulty frames and of settings out of range, run against release 1.1's synthesized netlist and final database (`runs/malformed_outcomes.rst`). The RTL is that of release 1.1, so no new release was made. The picture above is the GDS of release 1.1, drawn by `make picture-routed` (Metal1 to TopMetal1), and `runs/enshi_lfm_placed.png` shows every placed cell of release 1.1 coloured by unit (`make picture`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pixel rate | 1000 permille | 1000 | `signoff run` bench, `workload_full`, `workload_partial` |
| Latency, fixed | at most 4840 clocks, spread 0 | 4838 in every run | same |
| Testbench | every run passes | 17 of 17 items on the RTL, the 12 runs passing, and 24 of 24 in gate simulation on release 1.1's netlists | `signoff run --only` on a0bc7a4 (bench, gatesim) |
| Coverage | lines and branches 90 % | lines 98.69 %, branches 98.05 % | same; in CI |
| Mutants | 85 % of the all draw | 24 of 30 (80.0 %), open (release 1.1 run: 23 of 30); control draw passes with 17 of 20 | `signoff run --only` on a0bc7a4 (mutants) |
| Setup, slow corner | 0 ns | +0.044 ns func and bist, `s_axil_araddr[11]` to `u_regs.s_axil_rdata[16]` (release 1.0: +0.028 ns) | `signoff run` slack |
| Hold | 0 ns, a few tens of ps kept | +0.070 ns func, bist and shift, at fast (release 1.0: +0.069 ns) | same |
| Slew and capacitance | Liberty limits | pass (28 of 28) | `signoff run` electrical |
| Clock slew | 150 ps at typical | 92.6 ps (release 1.0: 114.7 ps) | `signoff run` clocks |
| Port skew | 0.5 ns from the mean | 0.317 ns at slow on core_clk (`u_regs.ratio[4]`), 0.204 ns on axi_clk, 0 of 1,009 and 583 port registers over (release 1.0: 0.432 ns) | `signoff run` clocks |
| Clock trees balanced | axi_clk and core_clk means within 0.2 ns | 0.073 ns at slow (3.276 and 3.349 ns) | reference lines of the run's timing tables |
| IR drop | 1.6 % at full load per rail | VDD 5.68 mV (0.47 %), VSS 6.09 mV (0.51 %) | `signoff run` ir |
| LVS, routing, antenna | kit's deck, specification's limits | pass (11 of 11, 6 of 6, 1 of 1) | `signoff run` lvs, routing, antenna |
| DRC | kit's deck | pass, 0 markers in every part of the deck (density rules not run) | `signoff run` drc |
| Placement, parasitics, corners, grid, macros, equivalence, crossings, SDC, constraints, exceptions, power, size, structure, rtl | specification's limits | pass | `signoff run` |
| Overall | SIGNOFF PASS | not reached: the mutant score is open | `signoff run` |
| Utilization, outline | 56 +- 1 %, 1.5:1, die 4,395,000 to 4,431,000 um2 | 53.40 % (open, release 1.0: 56.53 %), core 2544.48 x 1697.22 um (1.499), die 4,415,878 um2 as fixed at RTL freeze; every other item of the floorplan check passes | `scripts/check_floorplan.py` on `6_final.odb` (`make own-checks`) |
| Cells | about 31,000 placed (requirements), at most 46,500 synthesized (size check, 1.5 times the specification's 31,000) | 44,426 synthesized, 46,294 routed (fill, taps, diodes and SRAMs left out), 1.49 times the requirements' figure, 803,600 um2 (release 1.0: 49,606 routed) | `synth_cells` in `runs/signoff.csv`, core cells in the run's `6_final.odb` without fill, tap, decap and antenna cells |
| Scan | 8 chains | 8 chains, 6,039 flops; shift passes, capture of 4 patterns passes (24,156 flop captures, 0 mismatches) | `make own-checks` (`scan-shift`, `scan-capture`) |
| BIST on the netlist | done without fail, the faulty macro alone with a stuck cell | 12 of 12 runs pass: `bist_done` 15,378 clocks after `bist_en` with status 0x00010000; a stuck cell in each of the ten SRAMs in turn sets `bist_fail` and that macro's bit alone; the frame after the exit matches the model (918 pixels) | `make own-checks` (`bist-netlist`) |
| Hand-off views | stand-alone SDC equal to the project's constraints; LEF and Liberty as planned | SDC of each mode and corner equal in worst slack and endpoint counts; pins 27 east, 2 north, 133 south, 51 west, layers and obstructions as planned; Liberty arcs within the port budgets by 0.352 ns (slow) and 0.112 ns (fast) at worst, each corner's view written in a session of its own | `make views` |
| Flops behind clock gates | at least 92 % | 99.90 % (6,033 of 6,039; release 1.0: 98.32 %) | `make own-checks` (`clock-gates`) |
| Control outputs known after reset | none unknown | none | `make own-checks` (`xcheck`) |
| Idle and partial-load power | 15 %, 45 % | idle 2.1 %, partial 54.9 % (open), seven units over their partial-load budgets (open); full load 28.86 mW of standard cells. Release 1.0: idle 9.1 %, partial 62.6 %, full load 44.53 mW | `make own-checks` (`power`) on each release's final database, `runs/release_1_1_power.txt`, `runs/sixth_pass_power.txt`; attempts in `runs/power_attempt1.rst`, `runs/power_attempt2.rst`, `runs/power_attempt4.rst` to `runs/power_attempt6.rst`, `runs/power_combined.rst` |
| BIST power, SRAM enables | 1.25 x, 45 % | 0.82 x (report_power) and 0.92 x (counted accesses); SRAM enables at most 40.0 % of any 2,400 clocks, none between frames | `make own-checks` (`bist-power`, `sram-enables`) |

The own checks in the table ran as `make own-checks NUM_CORES=8` in the run's clone after the second sign-off run, and returned 2 on the partial-load power ratio, the units' budgets and the utilization, so `make signoff` fails on them. An earlier `make own-checks NUM_CORES=4` on a copy of the same final database gave the same results and the same power breakdown line for line.

Worst paths of release 1.1 (the five of each mode and check, with launch and capture arrivals and the largest step of each, are in `runs/release_1_1_paths.txt`, written by `scripts/path_summary.py`):

| Mode | Check | Slack ns | Start | End | What limits it |
|---|---|---|---|---|---|
| func, bist | setup, slow | +0.044 | `s_axil_araddr[11]` | `u_regs.s_axil_rdata[16]` | the port's 8.7 ns budget and the read multiplexer |
| func, bist | setup, slow | +0.132 | `s_axis_tuser` | `u_regs.u_core_unit_gate` | the port's budget and the register file's unit-gate enable |
| func, bist | hold, fast | +0.070 | `u_line_buffer.g_word[1].low[8]` | `u_line_buffer.u_lb0b` (SRAM data input) | the ECO's hold margin of 0.07 ns |
| shift | setup, slow | +12.70 | `axi_rst_n` | `u_regs.u_axi_unit_gate` | 25 MHz leaves 40 ns |
| shift | hold, fast | +0.070 | `s_axil_wdata[15]` | `u_regs.ratio_q[0][15]` | the ECO's hold margin |

Closed: the outline fixed at RTL freeze, the extended testbench on the fixed RTL in simulation and on the netlist, the specified output of faulty frames and of settings out of range with its checks, setup and hold with the margin kept at sign-off, slew, capacitance, clock slew and port skew, the balance of the two clock trees, DRC, LVS, IR drop, routing, scan shift and capture and BIST on the netlist, the hand-off views, the power measurement on one sensor scene with every cell attributed to a unit and a class, the designed clock tree and the power RTL in a routed release, and one `make signoff` from a clean checkout of each release.

Standard-cell power at the typical corner, on each release's final database with extracted wires, with the tree-stage estimate of the same RTL and tree:

| Workload | Release 1.0 (`runs/sixth_pass_power.txt`) | Release 1.1 (`runs/release_1_1_power.txt`) | Release 1.1 RTL and tree, tree stage (`runs/power_combined_tree.txt`) |
|---|---|---|---|
| Full load | 44.53 mW | 28.86 mW | 26.10 mW |
| Partial load | 27.89 mW (62.6 %) | 15.85 mW (54.9 %) | 14.03 mW (53.8 %) |
| Idle | 4.07 mW (9.1 %) | 0.62 mW (2.1 %) | 0.45 mW (1.7 %) |

The global route overflow of the combined build was removed by a 120 um statistics band (`runs/statistics_band.rst`). The ECO's delay-chain step finds no chain in the designed tree, and its clock-copy step works on it as it stands. Steps rewritten for the new tree were tried twice on release 1.1's fill stage and did not land: the first trial stopped with `EST-0104`, and the second ran all five rounds but ended at setup -0.111 ns on its extraction (`runs/release_1_1.rst`).

Open, each in `signoff/pending` with its figure and cause: the mutant score (24 of 30 after three attempts; the six survivors change clock-gate enables or a launch in the first BIST clock and no specified output, `doc/verification.rst`, Mutant survivors), partial-load power with the units' budgets (six attempts; 54.9 % on release 1.1's final database, where the registers and logic of the every-pixel units limit it), and the routed utilization of 53.40 % against 56 +- 1 % in the fixed outline, since the power RTL and tree have less cell area than the RTL for which the outline was sized. The ECO steps rewritten for the new tree are open too. Not run: the kit's density rules, and `signoff run --release`, since items are open.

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
| `make eco` | five ECO rounds on the routed database (`flow/eco.tcl`), func, func, shift, func, shift: a func round takes rebuffer chains out, removes buffers of the tree's delay chains above port registers that arrive over 0.35 ns after their clock's mean, gives far clock sinks copies of their leaf buffer, moves repeaters of loaded SRAM outputs, sizes up weak and loaded drivers, then repairs setup by sizing and pin swaps and hold; a shift round repairs hold at the fast corner alone. Each round reads the extraction of the round before (`flow/extract.tcl`); `ECO_SPEF_DIR=` names the parasitics folder of a sign-off run for the first round |
| `make timing STAGE=... SPEF=...` | timing of one database in mode func, with extracted wires when SPEF is given |
| `make views` | hand-off views: GDS, netlist, SPEF, LEF and Liberty per corner, and an SDC of each mode and corner with plain numbers, checked against the project's constraints and the pin plan (`scripts/views.mk`) |
| `make own-checks` | scan shift and capture, power, clock gates, SRAM enables, BIST power, BIST on the netlist, four-state check and floorplan on `6_final.odb` |
| `make signoff` | the block from a clean checkout to GDS, `signoff run` and the own checks; runs outside CI |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, scan chains and routing layers of the placed design |
| `make -f scripts/power.mk power` | standard-cell power of the three workloads on the placed netlist, with the ratios |
| `make -f scripts/power.mk clock-gates sram-enables xcheck` | clock-gate coverage, SRAM enables per line, four-state reset check |
| `python3 model/make_cases.py` | writes `tests/cases/` again |
| `signoff run signoff/enshi_lfm.toml` | the whole sign-off |
