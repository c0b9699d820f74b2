# Enshi-LFM

Enshi-LFM is the LED flicker mitigation block of the camera SoC. It sits behind the front sensor's CSI-2 receiver and takes one HDR Bayer pixel a clock at 115.2 MHz, as four 12-bit sub-captures. It normalizes them to one 20-bit linear scale, flags pixels whose sub-captures disagree by more than a 16-point noise model allows, replaces a flagged pixel by its scaled maximum, and matches the level of every replaced pixel to its same-color neighbors with a gain that is smoothed along the line. The block never stalls, and every pixel leaves exactly two lines and 38 clocks after it entered. It is implemented in IHP SG13G2 as one flat level, `enshi_lfm`, with eight 512 x 64 line-buffer SRAMs and two 512 x 32 statistics SRAMs.

![placed block](runs/enshi_lfm_placed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the review of the plan in [doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/).

## Status

The block is not signed off. This hand-off is the trial netlist: the full RTL with its testbench, carried through placement on the designed floorplan at 115.2 MHz. The clock tree, routing, GDS and the full sign-off run have not been run on it. Unless a row says otherwise, the figures come from commit 652be3a (RTL of 96035f1, W = 3), placed by `make place` on a clean checkout with 6 threads (`runs/rtl3_placement.rst`); the picture above is that placement, drawn by `make picture`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pixel rate | 1000 permille | 1000 | `signoff run --only bench`, runs `workload_full`, `workload_partial` |
| Latency, fixed | at most 4840 clocks, spread 0 | 4838 in every run, spread 0 | same |
| Testbench | 12 runs pass | 12 of 12 pass, also from random start states (seeds 1 to 4) | `signoff run --only bench`; Verilator `--x-initial unique` |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `.ci/run` on a clean checkout of 96035f1 |
| Setup at placement, slow corner, func, ideal clocks | WNS no worse than -0.43 ns at this stage | -0.400 ns, TNS -0.649 ns, 3 endpoints | `make timing STAGE=3_place` |
| Placed cells | about 31,000 | 41,606 (884 ties, 4,203 buffers, 6,426 flops), open | `3_place.odb` |
| Utilization, outline | 56 %, 1.5:1 | 55.88 %, core 2449.4 x 1633.0 um (1.500) | `scripts/check_floorplan.py` |
| Idle power | at most 15 % of full load | 1.3 % (0.366 of 28.152 mW) | W = 5 placed netlist of 47424d1, `scripts/power_check.py`; not yet rerun on 652be3a |
| Partial-load power | at most 45 % of full load | 58.4 % (16.438 of 28.152 mW), open | same |
| Flops behind clock gates | at least 92 % | 99.89 % (6,569 of 6,576), unit gates above stage gates | W = 5 placed netlist of 47424d1, `scripts/clock_gates.py` |
| SRAM enable per line | at most 45 % (1080 of 2400 clocks) | 960 (40 %), none after the last output row | W = 5 placed netlist of 47424d1, `scripts/sram_enables.py` |
| Control outputs known after reset | none unknown | none | `scripts/xcheck.py` on the RTL of 47424d1 |
| Hold, clock tree, routing, DRC, LVS, IR drop, full sign-off | specification's limits | not run | |

Closed: the specification, interface and review documents, the reference model, the full RTL at W = 3, the self-checking testbench with its 12 runs, the constraints of the three modes, the flow through placement with its own floorplan, pin, power-grid, tie and scan hooks, the floorplan and scan check, and CI.

Open, each listed in `signoff/pending` with its figure: partial-load power (58.4 % against 45 %) and the every-pixel budget of R8 (55.9 % against 40 %), the placed cell count (41,606 against the planned 31,000, even at the narrowest window), the gate-level power run on the current netlist (it stops in Verilator because the tie regrouping names a tie cell and its net alike), and the clock tree, whose timing repair does not converge while the reset port drives clock-gate enables (`runs/rtl3_placement.rst`). Not yet run: routing, GDS, the full `signoff run`, the scan shift simulation and RTL freeze.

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
| `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, scan chains and routing layers of the placed design |
| `make -f scripts/power.mk power` | standard-cell power of the three workloads on the placed netlist, with the ratios |
| `make -f scripts/power.mk clock-gates sram-enables xcheck` | clock-gate coverage, SRAM enables per line, four-state reset check |
| `python3 model/make_cases.py` | writes `tests/cases/` again |
| `signoff run signoff/enshi_lfm.toml` | the whole sign-off |
