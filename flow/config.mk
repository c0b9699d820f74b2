export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_ROOT)/flow

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = enshi_lfm
export DESIGN_NICKNAME = enshi_lfm

# sources
SOURCE_LIST := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(SOURCE_LIST))

# The flow reads its own mode file, which leaves scan_en and bist_en free. The post-tree hook
# reads it again under ENSHI_SDC, because SDC_FILE is no longer set by then.
export SDC_FILE = $(PROJECT_ROOT)/constraints/enshi_lfm_flow.sdc
export ENSHI_SDC = $(SDC_FILE)

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
# synthesis maps against the slow corner, where setup binds
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export REMOVE_ABC_BUFFERS = 1

# floorplan
# The outline was fixed at RTL freeze: 5301 sites by 449 rows of core, with margins of whole
# Metal2 and Metal1 pitches.
export CORE_AREA = 11.52 11.34 2556.00 1708.56
export DIE_AREA = 0 0 2567.52 1719.90
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# The stock tie repair gives every tied pin a cell of its own. The post-floorplan hook groups
# them under the kit's fanout limit instead, after scan replacement.
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 5 5
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_pins.tcl

# Estimated wires are scaled for every repair before extraction (flow/wire_rc.tcl).
export WIRE_RC_SCALE = 1.2

# placement
# The cells take about 37 % of the area left free by SRAMs and blockages. A target near the
# utilization spreads every unit over the whole free core, so the units that work on every pixel
# were split into the corners west and south of the statistics pair, with long wires between their
# stages. At 0.70 they stay together and the corners are left empty.
export PLACE_DENSITY = 0.70
# Timing-driven placement weights the nets of failing paths, which keeps common control logic
# near the SRAM wrappers that it feeds. Its own repair passes are reverted, because kept they
# added 15 % of cell area on a trial netlist and broke the utilization of the floorplan.
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
# Ties are regrouped by location after each global placement, so that each cell sits among its
# loads. The first pass keeps the final placement from pulling apart loads that were grouped
# by name.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/post_global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/tie_cells.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export SCAN_CHAINS = 8

# clock tree
# The kit's fanout limit of 8 binds the clock tree too. CTS_ARGS replaces the flow's own flags, so
# the cluster size and buffer distance are given here. The tree builder's latency balancing and
# dummy loads are left out: the post-tree hook sizes the buffers and delays early branches itself.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 100 -no_insertion_delay -dont_use_dummy_load
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CLOCK_TREE_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_LEAF_SLEW = 0.12
export CLOCK_TRUNK_SLEW = 0.06
export CLOCK_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1
export CLOCK_BALANCE_TOLERANCE = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Hold is repaired with some margin, because the fast corner reads hold a little worse on extracted
# wires than on the estimates of the tree stage.
export HOLD_SLACK_MARGIN = 0.1
# Setup is repaired with margin at placement and after the tree, and slew and capacitance with
# 20 % margin, because the first full pass lost 0.95 ns of setup from the tree's estimates to
# extracted wires and 0.6 ns more at sign-off, and loaded SRAM outputs with 93 fF against 64 fF.
export SETUP_SLACK_MARGIN = 0.2
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# Filler cells go in after detailed routing, because the antenna repair that follows the router
# needs free sites for its diodes. The kit's decap cells are left out.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# post-route repair on extracted wires
export ECO_SETUP_MARGIN = 0.02
# Hold in shift read 9 ps at sign-off after a round at 30 ps of margin, so the margin leaves a
# few tens of picoseconds for the difference between the round's extraction and sign-off's.
export ECO_HOLD_MARGIN = 0.07
# register clock pins over this transition at either corner have the sinks of their leaf beyond
# ECO_CLOCK_REACH (um) from its buffer moved to copies of that buffer (sign-off's limit is 150 ps
# at the typical corner, which read about 1.2 times less than the slow one on the routed block of
# 9c71163), and drivers of transitions over ECO_SLEW are sized up (the kit's limit is 2.507 ns at
# the slow corner)
export ECO_CLOCK_SLEW = 0.15
export ECO_CLOCK_REACH = 200
export ECO_SLEW = 2.2
# port registers whose clock arrives later than this (ns) after their clock's mean at slow lose
# buffers from the tree's delay chain above them (sign-off's port-skew limit is 0.5 ns)
export ECO_PORT_SKEW = 0.35
# the earlier clock tree is delayed at its root when its mean register clock arrival at slow lies
# more than this (ns) before the other's (the specification's bound is 0.2 ns)
export ECO_CLOCK_BALANCE = 0.1
# drivers of loads over this share of their Liberty capacitance limit are sized up
export ECO_CAP_SHARE = 0.9
# SRAM outputs over this load (pF) get their repeater moved closer; the macros' limit is 64 fF
export ECO_MACRO_CAP = 0.058

# reports
# The timing reports of each stage come from flow/timing_report.tcl, so the stock ones are left
# out. Their path search does not end where test_mode selects the clock ahead of its reference.
export SKIP_REPORT_METRICS = 1
