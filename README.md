# Enshi-LFM

Enshi-LFM is the LED flicker mitigation block of the camera SoC. It sits behind the front sensor's CSI-2 receiver and takes one HDR Bayer pixel a clock at 115.2 MHz, as four 12-bit sub-captures. It normalizes them to one 20-bit linear scale, flags pixels whose sub-captures disagree by more than a 16-point noise model allows, replaces a flagged pixel by its scaled maximum, and matches the level of every replaced pixel to its same-color neighbors with a gain that is smoothed along the line. The block never stalls, and every pixel leaves exactly two lines and 38 clocks after it entered. It is implemented in IHP SG13G2 as one flat level, `enshi_lfm`, with eight 512 x 64 line-buffer SRAMs and two 512 x 32 statistics SRAMs.

![routed block](runs/enshi_lfm_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the review of the plan in [doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/).

## Status

The block is not signed off. This hand-off is the first full pass: the RTL of 59a8dbd taken by the flow of 96b457a from synthesis to a routed GDS (`make route`, then the flow's `finish` on the routed database as in cc01dc1, 8 threads, `runs/clock_tree_route.rst`), with `signoff run signoff/enshi_lfm.toml -j 8 --record` and `make own-checks` run on it. The picture above is that GDS, drawn by `make picture-routed` (Metal1 to TopMetal1). Unless a row says otherwise, the figures come from that run.

**RTL freeze** is declared at 59a8dbd. Measured standard-cell area in the routed block: 914,889 um2 (2,417,009 um2 of cells and SRAMs less 1,502,120 um2 of SRAMs, fill left out). At 56 % utilization and 1.5:1 the core is 4,316,088 um2, 2544.4 x 1696.3 um, against today's 2450.4 x 1633.0 um core, which the routed block fills to 60.40 %.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pixel rate | 1000 permille | 1000 | `signoff run` bench, `workload_full`, `workload_partial` |
| Latency, fixed | at most 4840 clocks, spread 0 | 4838 in every run | same |
| Testbench | 12 runs pass | 12 of 12 | same |
| Coverage | lines and branches 90 % | pass | `signoff run` coverage; in CI |
| Mutants | 85 % of the all draw | 24 of 30 (80 %), open | `signoff run` mutants and `.ci/run` on cc01dc1 |
| Setup, slow corner | 0 ns | -1.549 ns, 168 endpoints, open | `signoff run` slack |
| Hold | 0 ns | -0.058 ns (fast), 3 to 8 endpoints a corner, open | same |
| Recovery | 0 ns | -0.031 ns, 14 endpoints of `u_regs`, open | same |
| Slew and capacitance | Liberty limits | 2,018 pins over on `test_mode`, 16 SRAM outputs at 93 fF, open | `signoff run` electrical |
| Clock slew | 150 ps | 249.7 ps on 8 pins at typ, open | `signoff run` clocks |
| Routing, antenna, LVS, IR drop, grid, macros, equivalence, gate-level simulation, crossings, SDC, power, size | specification's limits | pass; overall SIGNOFF FAIL (structure, slack, clocks, electrical failed, mutants open) | `signoff run` |
| DRC | kit's deck | pass (4,428 s) | `signoff run` drc |
| Utilization, outline | 56 %, 1.5:1 | 60.40 %, 2450.4 x 1633.0 um (1.501), open | `scripts/check_floorplan.py` on `6_final.odb` |
| Placed cells | about 31,000 | 49,719 routed, 45,257 from synthesis, open | `flow/timing_report.tcl` cell classes |
| Scan | 8 chains | 8 chains, 6,478 flops, shift simulation passes | `make own-checks` (`scan-shift`) |
| Flops behind clock gates | at least 92 % | 98.32 % (6,369 of 6,478), 12 unit gates above 181 stage gates | `make own-checks` (`clock-gates`) |
| Control outputs known after reset | none unknown | none | `make own-checks` (`xcheck`) |
| Idle, partial-load and BIST power, SRAM enables | 15 %, 45 %, 1.25 x, 45 % | not measured on the final netlist: Verilator stops with an internal error on its power bench, open | `make own-checks`; last figures in `signoff/pending` |

Closed: RTL freeze, the testbench and coverage, the flow to a routed and antenna-clean GDS with scan, clock tree, routing and fill, the full `signoff run` in every mode and corner, and the own checks that ran.

Open, each in `signoff/pending` with its figure and cause: setup (-1.549 ns, the line stream from frame timing to the window on weak drivers and 0.5 ns of skew), hold, recovery, the unbuffered `test_mode` net, SRAM output load, clock slew, the structure allow-list, utilization of the routed block, the cell count, the mutant score, partial-load and every-pixel power, the power bench on the final netlist, and the ECO stage, which stops with DRT-1010 on the SRAM pin wires.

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
| `make eco` | setup and hold repair on extracted wires of the routed database (stops today, see Status) |
| `make timing STAGE=... SPEF=...` | timing of one database in mode func, with extracted wires when SPEF is given |
| `make views` | hand-off views: GDS, netlist, SPEF, SDC, LEF and Liberty per corner |
| `make own-checks` | scan shift, power, clock gates, SRAM enables, BIST power, four-state check and floorplan on `6_final.odb` |
| `make signoff` | the block from a clean checkout to GDS, `signoff run` and the own checks; runs outside CI |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, scan chains and routing layers of the placed design |
| `make -f scripts/power.mk power` | standard-cell power of the three workloads on the placed netlist, with the ratios |
| `make -f scripts/power.mk clock-gates sram-enables xcheck` | clock-gate coverage, SRAM enables per line, four-state reset check |
| `python3 model/make_cases.py` | writes `tests/cases/` again |
| `signoff run signoff/enshi_lfm.toml` | the whole sign-off |
