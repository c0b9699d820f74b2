# Enshi-LFM

Enshi-LFM is the LED flicker mitigation block of the camera SoC. It sits behind the front sensor's CSI-2 receiver and takes one HDR Bayer pixel a clock at 115.2 MHz, as four 12-bit sub-captures. It normalizes them to one 20-bit linear scale, flags pixels whose sub-captures disagree by more than a 16-point noise model allows, replaces a flagged pixel by its scaled maximum, and matches the level of every replaced pixel to its same-color neighbors with a gain that is smoothed along the line. The block never stalls, and every pixel leaves exactly two lines and 38 clocks after it entered. It is implemented in IHP SG13G2 as one flat level, `enshi_lfm`, with eight 512 x 64 line-buffer SRAMs and two 512 x 32 statistics SRAMs.

![routed block](runs/enshi_lfm_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the review of the plan in [doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/).

## Status

The block is not signed off: the mutant score, partial-load power with the units' budgets, the routed utilization and the balance of the two clock trees are open, and the sign-off antenna check does not see the SRAMs' own wire and gates, so an own check stands in for it (see below). Release 1.4 is commit 6ecf314. It is release 1.3 with an antenna diode beside every SRAM input and every gate that an SRAM output drives (`flow/block_diodes.tcl`), placed before global routing and kept beside their pins by each ECO round. Measured on the GDS with the macros' layout, and with a diode or driver counted only from the metal that joins it, release 1.3's flow leaves nets across the SRAMs' edges over the kit's antenna ratio of 200, although the flow's antenna repair and the sign-off antenna check pass them. Built again without the diodes from release 1.4's tree stage, its GDS has two gates inside `u_line_buffer.u_lb0b.u_macro` at a ratio of 225.2 on Metal3 and every layer above (10 markers). `make antenna` checks every final GDS that way now and finds no marker on release 1.4. The bench's `frame_edges` run gained two frames of substituted pixels at the carries of the gain's Newton step, which catch a wrong low partial product in the gain match's carry that every run passed before (`doc/verification.rst`, Reciprocal at the carries). RTL, constraints, ports, latency, outline and the function are those of release 1.3. The figures below come from `make signoff NUM_CORES=8` in a clone of e6636ee that was built to its tree stage and then updated to 6ecf314, which changes no input of the stages up to the tree, so that make rebuilt from global routing on, wrote the views and ran `signoff run signoff/enshi_lfm.toml -j 8` (`runs/release_1_4.rst`). The sign-off run ended SIGNOFF FAIL. Every check passed, DRC included with 0 markers in every part of the deck after 3 hours 20 minutes, but the mutant score, which is open, and the record check, which compared this layout's figures with release 1.3's `runs/signoff.csv` and failed on cell area, 826,227 against 806,298 um2, which now counts the 3,680 antenna diodes. `runs/signoff.csv` now holds release 1.4's figures from `signoff run --only` with every check but lock and DRC and `--record`, run on a copy of the clone (SIGNOFF PARTIAL, 26 passed, the mutant score open), and a second `--only` run on the copy with the checks that give the recorded figures passed the record check against it (16 of 16). The own-check figures come from `make own-checks NUM_CORES=4` on a copy of the clone, started with the sign-off run. Commits after 6ecf314 change documents, records, pictures, `runs/signoff.csv` and `signoff/pending`, so `flow/`, `constraints/`, `rtl/`, `tb/` and `tests/` are those of 6ecf314. The picture above is the GDS of release 1.4, drawn by `make picture-routed` (Metal1 to TopMetal1), and `runs/enshi_lfm_placed.png` shows every placed cell of release 1.3 coloured by unit (`make picture`), whose placement flow release 1.4 keeps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pixel rate | 1000 permille | 1000 | `signoff run` bench, `workload_full`, `workload_partial` |
| Latency, fixed | at most 4840 clocks, spread 0 | 4838 in every run | same |
| Testbench | every run passes | 17 of 17 items on the RTL, the 12 runs passing with every part, and 24 of 24 in gate simulation on the synthesized and final netlists | `signoff run` bench, gatesim |
| Coverage | lines and branches 90 % | lines 98.75 %, branches 98.15 % | `signoff run` coverage; in CI |
| Mutants | 85 % of the all draw | 25 of 30 (83.3 %), open; control draw passes with 16 of 20 (17 of 20 in release 1.3's runs; e6636ee's bench, without the new frames, also gave 16 of 20 on the machine of release 1.4) | `signoff run` mutants; in CI |
| Setup, slow corner | 0 ns | +0.088 ns func and bist, `u_output.pointer[3]` to `u_output.m_axis_tdata[13]` | `signoff run` slack |
| Hold | 0 ns, a few tens of ps kept | +0.071 ns func and bist, +0.061 ns shift, at fast | same |
| Slew and capacitance | Liberty limits | pass (28 of 28) | `signoff run` electrical |
| Clock slew | 150 ps at typical | 91.9 ps | `signoff run` clocks |
| Port skew | 0.5 ns from the mean | 0.310 ns at slow on core_clk (`u_regs.smooth_shift[2]`, early), 0.167 ns on axi_clk, 0 of 1,032 and 582 port registers over | `signoff run` clocks |
| Clock trees balanced | axi_clk and core_clk means within 0.2 ns | 0.282 ns at slow (3.221 and 3.503 ns, open; 0.185 ns in release 1.3), 0.180 ns typical, 0.139 ns fast | `scripts/clock_arrivals.tcl` on the sign-off run's SPEF, `doc/integration.rst` |
| IR drop | 1.6 % at full load per rail | VDD 5.66 mV (0.47 %), VSS 5.85 mV (0.49 %) | `signoff run` ir |
| LVS, routing, antenna | kit's deck, specification's limits | pass (11 of 11, 6 of 6, 1 of 1); the antenna check reads the SRAMs' abstracts | `signoff run` lvs, routing, antenna |
| Antennas with the SRAMs' layout | kit's ratios (200 on metal, 20 on vias), a diode or driver counted only from the metal that joins it | 0 markers; release 1.3's flow without the diodes, built from the same tree stage, 10 markers at a ratio of 225.2 (two gates inside `u_lb0b`'s SRAM) | `make antenna` (`scripts/antenna_check.py`), standing in for the sign-off check (pending row `sram_antennas`) |
| DRC | kit's deck | pass, 0 markers in every part of the deck (density rules not run) | `signoff run` drc |
| Placement, parasitics, corners, grid, macros, equivalence, crossings, SDC, constraints, exceptions, power, size, structure, rtl | specification's limits | pass | `signoff run` |
| Overall | SIGNOFF PASS | not reached: SIGNOFF FAIL, the mutant score open and the record check failed against release 1.3's `runs/signoff.csv` (cell area 2.5 % higher with the diodes); with the file renewed from release 1.4 the record check passes | `signoff run` |
| Utilization, outline | 56 +- 1 %, 1.5:1, die 4,395,000 to 4,431,000 um2 | 53.92 % (open), core 2544.48 x 1697.22 um (1.499), die 4,415,878 um2 as fixed at RTL freeze; every other item of the floorplan check passes | `scripts/check_floorplan.py` on `6_final.odb` (`make own-checks`) |
| Cells | about 31,000 placed (requirements), at most 46,500 synthesized (size check, 1.5 times the specification's 31,000) | 44,878 synthesized, of which the size check counts 36,119 without buffers and ties (passes); 46,690 placed core cells without fill, antenna diodes and SRAMs, 806,196 um2, 1.51 times the requirements' figure, and 3,680 antenna diodes | `signoff run` size (`synth_cells` in `runs/signoff.csv`); core cells of `6_final.odb` |
| Scan | 8 chains | 8 chains, 6,091 flops; shift passes, capture of 4 patterns passes (24,364 flop captures, 0 mismatches) | `make own-checks` (`scan-shift`, `scan-capture`) |
| BIST on the netlist | done without fail, the faulty macro alone with a fault | 16 of 16 runs pass: `bist_done` 15,378 clocks after `bist_en` with status 0x00010000; a stuck cell in each of the ten SRAMs and a stuck address or data bit of port B in `ts0` and `ts1` (four runs) each set `bist_fail` and that macro's bit alone; the frame after the exit matches the model (918 pixels) | `make own-checks` (`bist-netlist`); on the RTL in CI (`make bist-rtl`) |
| Hand-off views | stand-alone SDC equal to the project's constraints; LEF and Liberty as planned | SDC of each mode and corner equal in worst slack and endpoint counts; pins 27 east, 2 north, 133 south, 51 west, layers and obstructions as planned; Liberty arcs within the port budgets by 0.411 ns (slow) and 0.111 ns (fast) at worst, each corner's view written in a session of its own | `make views` |
| Flops behind clock gates | at least 92 % | 99.90 % (6,085 of 6,091), 12 unit gates above 193 stage gates | `make own-checks` (`clock-gates`) |
| Control outputs known after reset | none unknown | none | `make own-checks` (`xcheck`) |
| Idle and partial-load power | 15 %, 45 % | idle 2.1 %, partial 56.1 % (open, best 54.9 % in release 1.1), seven units over their partial-load budgets (open); full load 27.90 mW of standard cells | `make own-checks` (`power`), `runs/release_1_4_power.txt` |
| BIST power, SRAM enables | 1.25 x, 45 % | 0.82 x (report_power) and 0.93 x (counted accesses); SRAM enables at most 40.0 % of any 2,400 clocks, none between frames | `make own-checks` (`bist-power`, `sram-enables`) |

`make own-checks NUM_CORES=4` on the copy returned 2 on the partial-load power ratio, the units' budgets and the utilization, so `make signoff` fails on them. Its antenna check passed with 0 markers. The balance of the clock trees has no check of its own in `make own-checks` and is measured for the integration notes.

Worst paths of release 1.4 (the five of each mode and check, with launch and capture arrivals and the largest step of each, are in `runs/release_1_4_paths.txt`, written by `scripts/path_summary.py`):

| Mode | Check | Slack ns | Start | End | What limits it |
|---|---|---|---|---|---|
| func, bist | setup, slow | +0.088 | `u_output.pointer[3]` | `u_output.m_axis_tdata[13]` | the output unit's pointer select, one `sg13g2_nor2_1` of 1.228 ns |
| func, bist | setup, slow | +0.115 | `u_mbist.bist_active` | `u_input.u_data_gate` | the input capture's data-gate enable |
| func, bist | hold, fast | +0.071 | `u_line_buffer.g_word[7].low[26]` | `u_line_buffer.u_lb3b.dout[24]` | the ECO's hold margin of 0.07 ns |
| shift | setup, slow | +13.36 | `axi_rst_n` | `u_regs.noise_q[1][12]` | 25 MHz leaves 40 ns |
| shift | hold, fast | +0.061 | `s_axil_awaddr[5]` | `u_regs.ratio_q[0][14]` | the last shift round's hold margin of 0.07 ns, less 0.010 ns after that round's routing |

Closed: the outline fixed at RTL freeze; the nine defects of release 1.1, each with a test that failed on release 1.1, and the reviews of the frame-timing changes of releases 1.2 and 1.3; the frame timing's power, within its budget again; the specified output of faulty frames and of settings out of range with its checks; setup and hold with the margin kept at sign-off; slew, capacitance, clock slew and port skew; DRC, LVS, IR drop and routing; scan shift and capture and BIST on the netlist, port B of the statistics SRAMs included; the hand-off views and the integration notes issued from release 1.4's layout; antennas on the GDS with the SRAMs' layout (own check); the size check at the specification's limit of 31,000 cells; the power measurement on one sensor scene with every cell attributed to a unit and a class; and one `make signoff` of each release.

Standard-cell power at the typical corner, on each release's final database with extracted wires:

| Workload | Release 1.0 (`runs/sixth_pass_power.txt`) | Release 1.1 (`runs/release_1_1_power.txt`) | Release 1.2 (`runs/release_1_2_power.txt`) | Release 1.3 (`runs/release_1_3_power.txt`) | Release 1.4 (`runs/release_1_4_power.txt`) |
|---|---|---|---|---|---|
| Full load | 44.53 mW | 28.86 mW | 28.54 mW | 27.85 mW | 27.90 mW |
| Partial load | 27.89 mW (62.6 %) | 15.85 mW (54.9 %) | 16.05 mW (56.3 %) | 15.59 mW (56.0 %) | 15.65 mW (56.1 %) |
| Idle | 4.07 mW (9.1 %) | 0.62 mW (2.1 %) | 0.60 mW (2.1 %) | 0.58 mW (2.1 %) | 0.58 mW (2.1 %) |
| Frame timing at partial load (budget 0.7 %) | -- | 0.199 mW (0.69 %) | 0.273 mW (0.96 %) | 0.190 mW (0.68 %) | 0.190 mW (0.68 %) |
| Units over their partial-load budgets | -- | seven | eight | seven | seven |

Release 1.4 draws 0.05 mW more at full load and 0.06 mW more at partial load than release 1.3, with the diodes' capacitance and the routes that they changed, and keeps the frame timing and the memory BIST within their budgets. Release 1.3 draws the least partial-load power of the five, but its full load fell by 1.01 mW against release 1.1, mostly in the gain match and in shorter wires, so partial load is 56.0 % of full load against 54.9 % in release 1.1. The release set out to bring it to 54.9 % or less and misses that. The normalizer (3.03 mW at partial load against 2.89 mW in release 1.1) still has part of a multiplier in the corner west of the statistics pair, and the input capture rose to 1.33 mW, in the stage clocks below its data gate (`runs/release_1_3.rst`). A layout whose clock trunk was sized to the leaves' transition (ed50230) drew 14.97 mW at partial and 26.72 mW at full load, also 56.0 %, and put the memory BIST over its budget with extra delay cells ahead of its gate, so it was not released (`runs/clock_trunk.rst`). The ratio falls only with power that the every-pixel units draw and the gain match does not, and every layout change so far that lowered the every-pixel units' power lowered the gain match's full-load power as much or more.

Open, each in `signoff/pending` with its figure and cause: the mutant score (25 of 30; the five survivors change clock-gate enables and no specified output, `doc/verification.rst`, Mutant survivors), partial-load power with the units' budgets (56.1 % on release 1.4's final database and 56.0 % on release 1.3's, best 54.9 % in release 1.1, where the registers, logic and clock trees of the every-pixel units limit it; seven units over their budgets, the frame timing within its own again), the routed utilization of 53.92 % against 56 +- 1 % in the fixed outline, since the power RTL and tree have less cell area than the RTL for which the outline was sized. The balance of the two clock trees, which release 1.3 met with 0.185 ns, is 0.282 ns at slow in release 1.4, because the clock port nets from the south pins to the clock multiplexers were routed differently in the new layout and core_clk now reaches its multiplexer 0.053 ns earlier and axi_clk 0.026 ns later; the tree below the multiplexers is unchanged, and every crossing keeps positive slack (`clock_tree_balance`). The sign-off antenna check reads the SRAMs' abstracts and passes nets that break the kit's rule in the GDS, so it stays listed with a reason starting 'tool:' (`sram_antennas`), and `make antenna` stands in for it. The ECO steps rewritten for the designed tree were tried on release 1.1 and did not land (`runs/release_1_1.rst`); release 1.4's ECO is the release's own (`flow/eco.tcl`), and no ECO or metal-change script outside the flow is left in the tree. Not run: the kit's density rules, and `signoff run --release`, since items are open.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `enshi_lfm` |
| model/ | reference model (`lfm_model.py`) and the generator of the test cases (`make_cases.py`) |
| tb/ | self-checking testbench `enshi_lfm_tb`, 12 runs selected by `+test=NAME` |
| tests/cases/ | test inputs and expected outputs written by `model/make_cases.py` |
| constraints/ | SDC by mode: `func`, `shift`, `bist`, and the flow's own |
| flow/ | OpenROAD-flow-scripts configuration and the floorplan, macro, pin, power-grid, scan, placement, clock-tree and SRAM antenna-diode hooks |
| scripts/ | the project's own checks: floorplan and scan targets, workload power with its unit and class split, clock-gate coverage, SRAM enables, four-state reset check, scan capture, BIST on the netlist, antennas at the SRAMs, stand-alone SDC and view checks |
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
| `make eco` | five ECO rounds on the routed database (`flow/eco.tcl`), func, func, shift, func, shift: a func round takes rebuffer chains out, removes buffers of the tree's delay chains above port registers that arrive over 0.35 ns after their clock's mean, gives far clock sinks copies of their leaf buffer, moves repeaters of loaded SRAM outputs, sizes up weak and loaded drivers, then repairs setup by sizing and pin swaps, buffers the output of a gate that has no larger size where it still drives a slow transition on a failing path, and repairs hold; a shift round repairs hold at the fast corner alone. Each round reads the extraction of the round before (`flow/extract.tcl`); `ECO_SPEF_DIR=` names the parasitics folder of a sign-off run for the first round |
| `make timing STAGE=... SPEF=...` | timing of one database in mode func, with extracted wires when SPEF is given |
| `make views` | hand-off views: GDS, netlist, SPEF, LEF and Liberty per corner, and an SDC of each mode and corner with plain numbers, checked against the project's constraints and the pin plan (`scripts/views.mk`) |
| `make own-checks` | scan shift and capture, power, clock gates, SRAM enables, BIST power, BIST on the netlist, four-state check and floorplan on `6_final.odb`, and the antenna check of `6_final.gds` |
| `make antenna` | the kit's antenna deck on `6_final.gds` with the SRAMs' layout, counting a diode or driver only from the metal that joins it (`scripts/antenna_check.py`, report in `build/checks/antenna`) |
| `make antenna-probe` | the antenna check on two small layouts of `scripts/antenna_probe.py`, an inverter input with 300 um of Metal2 that must fail and the same with a diode that must pass |
| `make signoff` | the block from a clean checkout to GDS, `signoff run` and the own checks; runs outside CI |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, scan chains and routing layers of the placed design |
| `make -f scripts/test.mk bist-rtl` | memory BIST on the RTL with the stuck cells and port-B faults of the netlist check (`BIST_RTL=` names another RTL folder) |
| `make -f scripts/power.mk power` | standard-cell power of the three workloads on the placed netlist, with the ratios |
| `make -f scripts/power.mk clock-gates sram-enables xcheck` | clock-gate coverage, SRAM enables per line, four-state reset check |
| `python3 model/make_cases.py` | writes `tests/cases/` again |
| `signoff run signoff/enshi_lfm.toml` | the whole sign-off |
