# Enshi-LFM

Enshi-LFM is the LED flicker mitigation block of the camera SoC. It sits behind the front sensor's CSI-2 receiver and takes one HDR Bayer pixel a clock at 115.2 MHz, as four 12-bit sub-captures. It normalizes them to one 20-bit linear scale, flags pixels whose sub-captures disagree by more than a 16-point noise model allows, replaces a flagged pixel by its scaled maximum, and matches the level of every replaced pixel to its same-color neighbors with a gain that is smoothed along the line. The block never stalls, and every pixel leaves exactly two lines and 38 clocks after it entered. It is implemented in IHP SG13G2 as one flat level, `enshi_lfm`, with eight 512 x 64 line-buffer SRAMs and two 512 x 32 statistics SRAMs.

![routed block](runs/enshi_lfm_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the review of the plan in [doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/).

## Status

The block is not signed off: the full sign-off run ends SIGNOFF OPEN, with the mutant score as its only open check. This hand-off is the third pass: the routed database of the second pass (RTL of 59a8dbd, flow of 9c71163 up to the fill stage) taken through the three-round ECO stage of f6282c9 and `finish`, 8 threads (`runs/third_pass.rst`). On that GDS, `signoff run signoff/enshi_lfm.toml -j 8 --record` from a checkout of a9e9a18 ran every check to its end in 3 hours 7 minutes, most of it DRC, and `make own-checks` ran on the same database. The picture above is that GDS, drawn by `make picture-routed` (Metal1 to TopMetal1). Unless a row says otherwise, the figures come from that run, on the flow of commit f6282c9. `make finish NUM_CORES=8` from a clean clone of 896b1ec, whose only change is a Makefile fix for clean builds, wrote the same database, DEF, netlist and SDC byte for byte, and the same GDS and SPEF apart from their date stamps.

**RTL freeze** is declared at 59a8dbd. In the first full pass the routed block held 914,889 um2 of standard cells (2,417,009 um2 of cells and SRAMs less 1,502,120 um2 of SRAMs, fill left out). At 56 % utilization and 1.5:1 that gives a core of 4,316,088 um2, 2544.4 x 1696.3 um, against today's 2450.4 x 1633.0 um core.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pixel rate | 1000 permille | 1000 | `signoff run` bench, `workload_full`, `workload_partial` |
| Latency, fixed | at most 4840 clocks, spread 0 | 4838 in every run | same |
| Testbench | 12 runs pass | 12 of 12 | same |
| Coverage | lines and branches 90 % | pass | `signoff run` coverage; in CI |
| Mutants | 85 % of the all draw | 24 of 30 (80 %), open; control draw 18 of 20 | `signoff run` mutants |
| Setup, slow corner | 0 ns | +0.138 ns (func and bist); -0.294 ns in the second pass | `signoff run` slack |
| Hold | 0 ns | +0.038 ns func and bist, +0.009 ns shift, both at fast | same |
| Recovery and removal | 0 ns | pass | same |
| Slew and capacitance | Liberty limits | pass (worst an SRAM `A_BIST_EN` at 0.945 ns against 1.0; largest SRAM output load 57.25 fF against 64) | `signoff run` electrical |
| Clock slew | 150 ps | pass (114.06 ps at typ, `u_normalizer.product_low[46]`, read in `openroad` with sign-off's typical SPEF) | `signoff run` clocks |
| Structure | allow-list with reasons | pass (3 constant outputs, 17 unread inputs listed) | `signoff run` structure |
| Placement, antenna, parasitics, corners, grid, macros, equivalence, gate-level simulation, crossings, SDC, constraints, exceptions, power, size | specification's limits | pass | `signoff run` |
| IR drop, LVS | specification's limits, kit's deck | pass | `signoff run` ir, lvs |
| Routing, DRC | specification's limits, kit's deck | pass; DRC 0 markers over the deck's 862 rules, extra rules included (51,890 minimum-area markers in the second pass); the kit's density rules were not run, since the block holds no metal fill | `signoff run` routing, drc |
| Overall | SIGNOFF PASS | SIGNOFF OPEN, not signed off: 28 checks pass, mutants open | `signoff run` |
| Utilization, outline | 56 %, 1.5:1 | 60.62 %, 2450.4 x 1633.0 um (1.501), open | `scripts/check_floorplan.py` on `6_final.odb` |
| Placed cells | about 31,000 | 48,897 routed, 45,257 from synthesis, open | `flow/timing_report.tcl` cell classes |
| Scan | 8 chains | 8 chains, 6,478 flops, shift simulation passes | `make own-checks` (`scan-shift`) |
| Flops behind clock gates | at least 92 % | 98.32 % (6,369 of 6,478), 12 unit gates above 181 stage gates | `make own-checks` (`clock-gates`) |
| Control outputs known after reset | none unknown | none (0 unknown in 30 samples) | `make own-checks` (`xcheck`) |
| Idle and partial-load power | 15 %, 45 % | idle 8.8 %, partial 62.0 % (open), every-pixel logic 55.6 % against 40 % (open); full load 42.79 mW of standard cells and 2.09 mW of SRAMs; parasitics found for every loaded driver | `make own-checks` (`power`) |
| BIST power, SRAM enables | 1.25 x, 45 % | BIST 0.69 x full load (SRAMs by report_power) and 0.78 x (SRAM clock pins by counted accesses), pass; SRAM enables at most 40.0 % of any 2,400 clocks, none between frames, pass | `make own-checks` (`bist-power`, `sram-enables`) |

Closed: RTL freeze, the testbench and coverage, the flow from an empty build folder to a routed, antenna-clean GDS with scan, clock tree, routing, fill and a three-round ECO stage, rebuilt the same from a clean clone, setup and hold in every mode, slew, capacitance and clock slew, routing, DRC, LVS and IR drop on that GDS, the structure allow-list, and the own checks on the final netlist (scan shift, clock gates, SRAM enables, BIST power, four-state check, outline aspect, and the power check's parasitics).

Open, each in `signoff/pending` with its figure and cause: the mutant score (24 of 30; the six survivors change no output port in any of the 12 runs), partial-load and every-pixel power, utilization of the routed block, the cell count, and one weakness found by reading the RTL and not simulated (a frame start during the last flush row with a smaller `FRAME_WIDTH`). Not run: the kit's density rules, and `make signoff` as one command (its parts ran one by one, as above).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `enshi_lfm` |
| model/ | reference model (`lfm_model.py`) and the generator of the test cases (`make_cases.py`) |
| tb/ | self-checking testbench `enshi_lfm_tb`, 12 runs selected by `+test=NAME` |
| tests/cases/ | test inputs and expected outputs written by `model/make_cases.py` |
| constraints/ | SDC by mode: `func`, `shift`, `bist`, and the flow's own |
| flow/ | OpenROAD-flow-scripts configuration and the floorplan, macro, pin, power-grid, scan, placement and clock-tree hooks |
| scripts/ | the project's own checks: floorplan and scan targets, workload power, clock-gate coverage, SRAM enables, four-state reset check |
| signoff/ | sign-off configuration, the specification's limits and the list of open items |
| doc/ | specification, interface, design review |
| runs/ | the table of runs, a record of each run that decided something, and report excerpts |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, Yosys with its built-in `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: what `.ci/run` runs on every landing |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow, stage by stage, in `build/flow` |
| `make eco` | three ECO rounds on the routed database (`flow/eco.tcl`): two in func (rebuffer chains out, far clock sinks on branch buffers, repeaters of loaded SRAM outputs moved, weak drivers sized up, setup by sizing and swaps, hold), then hold in shift, each on parasitics from an extraction in its own session (`flow/extract.tcl`); `ECO_SPEF_DIR=` names the parasitics folder of a sign-off run for the first round |
| `make timing STAGE=... SPEF=...` | timing of one database in mode func, with extracted wires when SPEF is given |
| `make views` | hand-off views: GDS, netlist, SPEF, SDC, LEF and Liberty per corner |
| `make own-checks` | scan shift, power, clock gates, SRAM enables, BIST power, four-state check and floorplan on `6_final.odb` |
| `make signoff` | the block from a clean checkout to GDS, `signoff run` and the own checks; runs outside CI |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, scan chains and routing layers of the placed design |
| `make -f scripts/power.mk power` | standard-cell power of the three workloads on the placed netlist, with the ratios |
| `make -f scripts/power.mk clock-gates sram-enables xcheck` | clock-gate coverage, SRAM enables per line, four-state reset check |
| `python3 model/make_cases.py` | writes `tests/cases/` again |
| `signoff run signoff/enshi_lfm.toml` | the whole sign-off |
