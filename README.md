# Enshi-LFM

Enshi-LFM is the LED flicker mitigation block of the camera SoC. It sits behind the front sensor's CSI-2 receiver and takes one HDR Bayer pixel a clock at 115.2 MHz, as four 12-bit sub-captures. It normalizes them to one 20-bit linear scale, flags pixels whose sub-captures disagree by more than a 16-point noise model allows, replaces a flagged pixel by its scaled maximum, and matches the level of every replaced pixel to its same-color neighbors with a gain that is smoothed along the line. The block never stalls, and every pixel leaves exactly two lines and 38 clocks after it entered. It is implemented in IHP SG13G2 as one flat level, `enshi_lfm`, with eight 512 x 64 line-buffer SRAMs and two 512 x 32 statistics SRAMs.

![routed block](runs/enshi_lfm_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the review of the plan in [doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/).

## Status

The block is not signed off: the mutant score and partial-load power with the units' budgets are open, the routed utilization is under its target in the fixed outline, and the sign-off antenna check does not see the SRAMs' own wire and gates, so an own check stands in for it (see below). Release 1.5 is commit f3834ff. It is release 1.4 with the two clock trees balanced on the routed wires: each func ECO round takes the mean register clock arrival of core_clk and axi_clk on its extracted wires at the slow corner and delays the earlier tree at its root, after its clock multiplexer, when it lies more than 0.1 ns before the other (`flow/eco.tcl`). The tree stage balances on estimated wires, and the clock port nets from the south pins to the multiplexers are routed freely, which left release 1.4's axi_clk mean 0.283 ns after core_clk's at slow. `make clock-balance`, part of `make own-checks`, checks the 0.2 ns of the specification at the slow, typical and fast corners; it fails on release 1.4's database and passes on release 1.5's. A net that the last ECO round's extraction splits is now routed again before finish (`flow/reroute_nets.tcl`, `scripts/spef_nets.py`), since that round left one tie net with a via inside a segment, which the extraction split in two. RTL, constraints, ports, latency, outline, placement, tree stage and routes up to the ECO rounds are those of release 1.4. The figures below come from `make signoff NUM_CORES=8` in a clone of f3834ff into which the results of a first build up to its last ECO round were copied, so that make rebuilt from `5_9_wires` on, wrote the views and ran `signoff run signoff/enshi_lfm.toml -j 8`. The first build was a clone of 6372f8c that took release 1.4's results up to the fill stage and ran the five ECO rounds (`runs/release_1_5.rst`). The sign-off run ended SIGNOFF OPEN: every check passed, DRC included with 0 markers in every part of the deck after 2 hours 27 minutes, but the mutant score, which is open and listed in `signoff/pending`. Its record check compared the run's figures with release 1.4's `runs/signoff.csv` and passed (17 of 17), so that file still holds release 1.4's figures. The own-check figures come from `make own-checks NUM_CORES=4` on a copy of the clone, started with the sign-off run. Commits after f3834ff change documents, records, pictures, `runs/signoff.csv` and `signoff/pending`, so `flow/`, `constraints/`, `rtl/`, `tb/` and `tests/` are those of f3834ff. The picture above is the GDS of release 1.5, drawn by `make picture-routed` (Metal1 to TopMetal1), and `runs/enshi_lfm_placed.png` shows every placed cell of release 1.3 coloured by unit (`make picture`), whose placement flow release 1.5 keeps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pixel rate | 1000 permille | 1000 | `signoff run` bench, `workload_full`, `workload_partial` |
| Latency, fixed | at most 4840 clocks, spread 0 | 4838 in every run | same |
| Testbench | every run passes | 17 of 17 items on the RTL, the 12 runs passing with every part, and 24 of 24 in gate simulation on the synthesized and final netlists | `signoff run` bench, gatesim |
| Coverage | lines and branches 90 % | lines 98.75 %, branches 98.15 % | `signoff run` coverage; in CI |
| Mutants | 85 % of the all draw | 25 of 30 (83.3 %), open; control draw passes with 17 of 20 (16 of 20 in release 1.4's run) | `signoff run` mutants; in CI |
| Setup, slow corner | 0 ns | +0.088 ns func and bist, `u_output.pointer[3]` to `u_output.m_axis_tdata[13]` | `signoff run` slack |
| Hold | 0 ns, a few tens of ps kept | +0.071 ns func, bist and shift, at fast | same |
| Slew and capacitance | Liberty limits | pass (28 of 28) | `signoff run` electrical |
| Clock slew | 150 ps at typical | 91.9 ps | `signoff run` clocks |
| Port skew | 0.5 ns from the mean | 0.306 ns at slow on core_clk (`u_regs.smooth_shift[2]`, early), 0.168 ns on axi_clk, 0 of 1,032 and 582 port registers over | `signoff run` clocks |
| Clock trees balanced | axi_clk and core_clk means within 0.2 ns | -0.036 ns at slow (3.539 and 3.503 ns), -0.019 ns typical, +0.007 ns fast; release 1.4 +0.283, +0.180 and +0.140 ns | `make clock-balance` (`scripts/clock_balance.py`); the sign-off run's SPEF gives the same means |
| IR drop | 1.6 % at full load per rail | VDD 5.66 mV (0.47 %), VSS 5.85 mV (0.49 %) | `signoff run` ir |
| LVS, routing, antenna, parasitics | kit's deck, specification's limits | pass (11 of 11, 6 of 6, 1 of 1, 3 of 3); the antenna check reads the SRAMs' abstracts | `signoff run` lvs, routing, antenna, parasitics |
| Antennas with the SRAMs' layout | kit's ratios (200 on metal, 20 on vias), a diode or driver counted only from the metal that joins it | 0 markers; release 1.3's flow without the diodes, built from release 1.4's tree stage, 10 markers at a ratio of 225.2 (two gates inside `u_lb0b`'s SRAM) | `make antenna` (`scripts/antenna_check.py`), standing in for the sign-off check (pending row `sram_antennas`) |
| DRC | kit's deck | pass, 0 markers in every part of the deck (density rules not run) | `signoff run` drc |
| Placement, corners, grid, macros, equivalence, crossings, SDC, constraints, exceptions, power, size, structure, rtl | specification's limits | pass | `signoff run` |
| Overall | SIGNOFF PASS | not reached: SIGNOFF OPEN, the mutant score open; every other check passes, the record check against release 1.4's `runs/signoff.csv` included | `signoff run` |
| Utilization, outline | 56 +- 1 %, 1.5:1, die 4,395,000 to 4,431,000 um2 | 53.90 % (open), core 2544.48 x 1697.22 um (1.499), die 4,415,878 um2 as fixed at RTL freeze; every other item of the floorplan check passes | `scripts/check_floorplan.py` on `6_final.odb` (`make own-checks`) |
| Cells | about 31,000 placed (requirements), at most 46,500 synthesized (size check, 1.5 times the specification's 31,000) | 44,878 synthesized, of which the size check counts 36,119 without buffers and ties (passes); 46,656 placed core cells without fill, antenna diodes and SRAMs, 805,639 um2, 1.50 times the requirements' figure, and 3,676 antenna diodes | `signoff run` size; core cells of `6_final.odb` |
| Scan | 8 chains | 8 chains, 6,091 flops; shift passes, capture of 4 patterns passes (24,364 flop captures, 0 mismatches) | `make own-checks` (`scan-shift`, `scan-capture`) |
| BIST on the netlist | done without fail, the faulty macro alone with a fault | 16 of 16 runs pass: `bist_done` 15,378 clocks after `bist_en` with status 0x00010000; a stuck cell in each of the ten SRAMs and a stuck address or data bit of port B in `ts0` and `ts1` (four runs) each set `bist_fail` and that macro's bit alone; the frame after the exit matches the model (918 pixels) | `make own-checks` (`bist-netlist`); on the RTL in CI (`make bist-rtl`) |
| Hand-off views | stand-alone SDC equal to the project's constraints; LEF and Liberty as planned | SDC of each mode and corner equal in worst slack and endpoint counts; pins 27 east, 2 north, 133 south, 51 west, layers and obstructions as planned; Liberty arcs within the port budgets by 0.398 ns (slow) and 0.130 ns (fast) at worst, each corner's view written in a session of its own | `make views` |
| Flops behind clock gates | at least 92 % | 99.90 % (6,085 of 6,091), 12 unit gates above 193 stage gates | `make own-checks` (`clock-gates`) |
| Control outputs known after reset | none unknown | none | `make own-checks` (`xcheck`) |
| Idle and partial-load power | 15 %, 45 % | idle 2.1 %, partial 56.1 % (open; the release's target was 54.9 % or less, release 1.1's figure), seven units over their partial-load budgets (open), the normalizer 4.7 points over; full load 27.91 mW of standard cells | `make own-checks` (`power`), `runs/release_1_5_power.txt` |
| BIST power, SRAM enables | 1.25 x, 45 % | 0.82 x (report_power) and 0.93 x (counted accesses); SRAM enables at most 40.0 % of any 2,400 clocks, none between frames | `make own-checks` (`bist-power`, `sram-enables`) |

`make own-checks NUM_CORES=4` on the copy returned 2 on the partial-load power ratio, the units' budgets and the utilization, so `make signoff` fails on them. Its clock-balance check passed, and its antenna check passed with 0 markers.

Worst paths of release 1.5 (the five of each mode and check, with launch and capture arrivals and the largest step of each, are in `runs/release_1_5_paths.txt`, written by `scripts/path_summary.py`):

| Mode | Check | Slack ns | Start | End | What limits it |
|---|---|---|---|---|---|
| func, bist | setup, slow | +0.088 | `u_output.pointer[3]` | `u_output.m_axis_tdata[13]` | the output unit's pointer select, one `sg13g2_nor2_1` of 1.229 ns |
| func, bist | setup, slow | +0.115 | `u_mbist.bist_active` | `u_input.u_data_gate` | the input capture's data-gate enable |
| func, bist | hold, fast | +0.071 | `u_line_buffer.g_word[7].low[26]` | `u_line_buffer.u_lb3b.dout[24]` | the ECO's hold margin of 0.07 ns |
| shift | setup, slow | +13.10 | `axi_rst_n` | `u_regs.noise_q[1][12]` | 25 MHz leaves 40 ns |
| shift | hold, fast | +0.071 | `u_line_buffer.g_word[7].low[26]` | `u_line_buffer.u_lb3b.dout[24]` | the ECO's hold margin of 0.07 ns |

Closed: the outline fixed at RTL freeze; the nine defects of release 1.1, each with a test that failed on release 1.1, and the reviews of the frame-timing changes of releases 1.2 and 1.3; the frame timing's power, within its budget again; the specified output of faulty frames and of settings out of range with its checks; setup and hold with the margin kept at sign-off; slew, capacitance, clock slew and port skew; the balance of the two clock trees, with its own check; DRC, LVS, IR drop, routing and parasitics; scan shift and capture and BIST on the netlist, port B of the statistics SRAMs included; the hand-off views and the integration notes issued from release 1.5's layout; antennas on the GDS with the SRAMs' layout (own check); the size check at the specification's limit of 31,000 cells; the power measurement on one sensor scene with every cell attributed to a unit and a class; and one `make signoff` of each release.

Standard-cell power at the typical corner, on each release's final database with extracted wires:

| Workload | Release 1.0 (`runs/sixth_pass_power.txt`) | Release 1.1 (`runs/release_1_1_power.txt`) | Release 1.2 (`runs/release_1_2_power.txt`) | Release 1.3 (`runs/release_1_3_power.txt`) | Release 1.4 (`runs/release_1_4_power.txt`) | Release 1.5 (`runs/release_1_5_power.txt`) |
|---|---|---|---|---|---|---|
| Full load | 44.53 mW | 28.86 mW | 28.54 mW | 27.85 mW | 27.90 mW | 27.91 mW |
| Partial load | 27.89 mW (62.6 %) | 15.85 mW (54.9 %) | 16.05 mW (56.3 %) | 15.59 mW (56.0 %) | 15.65 mW (56.1 %) | 15.66 mW (56.1 %) |
| Idle | 4.07 mW (9.1 %) | 0.62 mW (2.1 %) | 0.60 mW (2.1 %) | 0.58 mW (2.1 %) | 0.58 mW (2.1 %) | 0.59 mW (2.1 %) |
| Frame timing at partial load (budget 0.7 %) | -- | 0.199 mW (0.69 %) | 0.273 mW (0.96 %) | 0.190 mW (0.68 %) | 0.190 mW (0.68 %) | 0.190 mW (0.68 %) |
| Units over their partial-load budgets | -- | seven | eight | seven | seven | seven |

Release 1.5 draws what release 1.4 draws, within 0.01 mW, since only its ECO rounds differ. The release set out to bring partial load to 54.9 % of full load or less, release 1.1's figure, with no unit more than 4.1 points of full load over its budget, and misses both: 56.1 %, the normalizer 4.7 points over. Against release 1.1 the every-pixel units draw less in all, and the ratio rose because the gain match's full-load power fell by 0.72 mW. The ratio falls only with power that the every-pixel units draw and the gain match does not. A tree whose trunk is sized to 0.12 ns at slow only below the unit gates of the seven units over budget, so that the gain match keeps its full-load power, read 53.9 % at the tree stage against release 1.4's 54.6 %, about 55.4 % if it ends 1.5 points higher on a final database as release 1.4 does, and put the frame timing and the memory BIST over their budgets; it was not built further (`runs/unit_trunk.rst`). Release 1.4's routed database before its ECO rounds already reads 56.1 %, so the 1.5 points over the tree stage's estimate come with the routed wires (`runs/release_1_5.rst`). A layout whose whole clock trunk was sized to the leaves' transition (ed50230) drew 14.97 mW at partial and 26.72 mW at full load, 56.0 %, and was not released (`runs/clock_trunk.rst`).

Open, each in `signoff/pending` with its figure and cause: the mutant score (25 of 30; the five survivors change no specified output that was found, `doc/verification.rst`, Mutant survivors), partial-load power with the units' budgets (56.1 % on release 1.5's final database, best 54.9 % in release 1.1, where the registers, logic and clock trees of the every-pixel units limit it; seven units over their budgets), and the routed utilization of 53.90 % against 56 +- 1 % in the fixed outline, since the power RTL and tree have less cell area than the RTL for which the outline was sized. The sign-off antenna check reads the SRAMs' abstracts and passes nets that break the kit's rule in the GDS; tried again with signoff 1.6d, it still passes release 1.3's flow without the diodes, so it stays listed with a reason starting 'tool:' (`sram_antennas`), and `make antenna` stands in for it. With the trees balanced, the window in which the SoC must place the axi_clk port edge against core_clk's narrows to 0.10 ns early and 0.11 ns late at fast (0.27 and 0.14 ns in release 1.4), because both directions of the crossings now end near the ECO's hold margin of 0.07 ns; every crossing keeps positive slack. A trial ECO with a hold uncertainty of 0.25 ns between the two clocks in the flow's constraints gave 0.24 ns on each side at fast for 74 more hold buffers; it was not built to GDS or signed off (`doc/integration.rst`, `runs/release_1_5.rst`). The ECO steps rewritten for the designed tree were tried on release 1.1 and did not land (`runs/release_1_1.rst`); release 1.5's ECO and its reroute stage are the release's own (`flow/eco.tcl`, `flow/reroute_nets.tcl`), and no ECO or metal-change script outside the flow is left in the tree. Not run: the kit's density rules, and `signoff run --release`, since items are open.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `enshi_lfm` |
| model/ | reference model (`lfm_model.py`) and the generator of the test cases (`make_cases.py`) |
| tb/ | self-checking testbench `enshi_lfm_tb`, 12 runs selected by `+test=NAME` |
| tests/cases/ | test inputs and expected outputs written by `model/make_cases.py` |
| constraints/ | SDC by mode: `func`, `shift`, `bist`, and the flow's own |
| flow/ | OpenROAD-flow-scripts configuration and the floorplan, macro, pin, power-grid, scan, placement, clock-tree, SRAM antenna-diode, ECO and reroute hooks |
| scripts/ | the project's own checks: floorplan and scan targets, workload power with its unit and class split, clock-gate coverage, SRAM enables, four-state reset check, scan capture, BIST on the netlist, antennas at the SRAMs, clock-tree balance, nets that an extraction splits, stand-alone SDC and view checks |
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
| `make eco` | five ECO rounds on the routed database (`flow/eco.tcl`), func, func, shift, func, shift, then stage `5_9_wires`, which routes again every net that the last round's extraction splits (`flow/reroute_nets.tcl`, `scripts/spef_nets.py`): a func round takes rebuffer chains out, delays the earlier clock tree at its root where the two trees' mean register arrivals at slow lie more than 0.1 ns apart, removes buffers of the tree's delay chains above port registers that arrive over 0.35 ns after their clock's mean, gives far clock sinks copies of their leaf buffer, moves repeaters of loaded SRAM outputs, sizes up weak and loaded drivers, then repairs setup by sizing and pin swaps, buffers the output of a gate that has no larger size where it still drives a slow transition on a failing path, and repairs hold; a shift round repairs hold at the fast corner alone. Each round reads the extraction of the round before (`flow/extract.tcl`); `ECO_SPEF_DIR=` names the parasitics folder of a sign-off run for the first round |
| `make timing STAGE=... SPEF=...` | timing of one database in mode func, with extracted wires when SPEF is given |
| `make views` | hand-off views: GDS, netlist, SPEF, LEF and Liberty per corner, and an SDC of each mode and corner with plain numbers, checked against the project's constraints and the pin plan (`scripts/views.mk`) |
| `make own-checks` | scan shift and capture, power, clock gates, SRAM enables, BIST power, BIST on the netlist, four-state check, floorplan and clock-tree balance on `6_final.odb`, and the antenna check of `6_final.gds` |
| `make clock-balance` | mean flop clock arrivals of core_clk and axi_clk within 0.2 ns at the slow, typical and fast corners on the final database (`scripts/clock_balance.py`, report in `build/checks/clock_balance`) |
| `make antenna` | the kit's antenna deck on `6_final.gds` with the SRAMs' layout, counting a diode or driver only from the metal that joins it (`scripts/antenna_check.py`, report in `build/checks/antenna`) |
| `make antenna-probe` | the antenna check on two small layouts of `scripts/antenna_probe.py`, an inverter input with 300 um of Metal2 that must fail and the same with a diode that must pass |
| `make signoff` | the block from a clean checkout to GDS, `signoff run` and the own checks; runs outside CI |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, scan chains and routing layers of the placed design |
| `make -f scripts/test.mk bist-rtl` | memory BIST on the RTL with the stuck cells and port-B faults of the netlist check (`BIST_RTL=` names another RTL folder) |
| `make -f scripts/power.mk power` | standard-cell power of the three workloads on the placed netlist, with the ratios |
| `make -f scripts/power.mk clock-gates sram-enables xcheck` | clock-gate coverage, SRAM enables per line, four-state reset check |
| `python3 model/make_cases.py` | writes `tests/cases/` again |
| `signoff run signoff/enshi_lfm.toml` | the whole sign-off |
