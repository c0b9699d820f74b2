# Enshi-LFM

Enshi-LFM is the LED flicker mitigation block of the camera SoC. It sits behind the front sensor's CSI-2 receiver and takes one HDR Bayer pixel a clock at 115.2 MHz, as four 12-bit sub-captures. It normalizes them to one 20-bit linear scale, flags pixels whose sub-captures disagree by more than a 16-point noise model allows, replaces a flagged pixel by its scaled maximum, and matches the level of every replaced pixel to its same-color neighbors with a gain that is smoothed along the line. The block never stalls, and every pixel leaves exactly two lines and 38 clocks after it entered. It is implemented in IHP SG13G2 as one flat level, `enshi_lfm`, with eight 512 x 64 line-buffer SRAMs and two 512 x 32 statistics SRAMs.

![placed block](runs/enshi_lfm_placed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the review of the plan in [doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/).

## Status

STATUS_TABLE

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
