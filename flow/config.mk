export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
MACROS := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(PROJECT_DIR)/design.json)

# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = korhogo_acq
export DESIGN_NICKNAME = korhogo_acq
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export NUM_CORES = 8
# The stock metrics time paths from every input, which never ends once the
# scan enable reaches the clock gates ahead of the reference pins. Each
# stage writes its own timing report instead.
export SKIP_REPORT_METRICS = 1

# MACROS
# The platform folder has no two-port SRAM views, and its single-port Liberty
# gives a limit in the wrong unit, so every SRAM view comes from the PDK.
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
SLOW_CELLS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_CELLS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_CELLS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SLOW_LIB_FILES = $(SLOW_CELLS) $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export TYP_LIB_FILES = $(TYP_CELLS) $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export FAST_LIB_FILES = $(FAST_CELLS) $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
# Sign-off checks hold at all three corners, so repair sees all three.
export CORNERS = slow typ fast
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# The platform bars sg13g2_slgcp_1, which the RTL instantiates behind its
# clock gate wrapper, so the list is replaced here. Every flop must stay
# sg13g2_sdfrbpq_1, so the resizer may not swap in the other flops.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export TARGET_UTILIZATION = 0.53
export CORE_INSET = 20
export KEEPOUT_FRACTION = 0.08

# MACRO PLACEMENT, ROWS AND POWER GRID
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_HALO = 20
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export ACCUMULATOR_PLACEMENT ?= south
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PLACE_DENSITY = 0.60
# Timing-driven placement took global-route setup from -0.953 to -0.136 ns
# and wire length down 5% on the same netlist (run place-driven). The
# routability mode stays off, since global routing has no overflow.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# The core reset gets a tree of its own ahead of placement repair.
export PRE_RESIZE_TCL = $(FLOW_DIR)/reset_tree.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# Scan chain stitching, sourced by post_global_place.tcl after global
# placement. Empty leaves the chains open and says so in the log.
export SCAN_STITCH_TCL ?= $(FLOW_DIR)/scan_stitch.tcl
# Ports that the sign-off configuration lists as inserted. Before the chains
# are stitched, only these and the flops' scan pins may be unconstrained.
export INSERTED_PORTS := $(shell python3 -c 'import sys, tomllib; print(" ".join(port for entry in tomllib.load(open(sys.argv[1], "rb")).get("inserted", []) for port in entry.get("ports", [])))' $(PROJECT_DIR)/signoff/korhogo_acq.toml)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# REPAIR MARGINS
# The flow drops the stock margin names before placement, so the placement
# hook reads its own copy. A hold margin of 0.05 ns left slow-corner misses
# at sign-off on the accumulator inputs.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PLACE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too, so leaves take at most 8
# sinks within 60 um and the trunk gets a buffer every 100 um. Without a
# buffer list the tree builder took buf_16 for every leaf and branch, and
# the tree drew a quarter of the block's power. The leaves are now buf_4
# (run record clock_power). CTS_ARGS replaces the separate settings, so
# every flag is given here.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4
export CLOCK_MAX_TRANSITION = 0.75
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export KORHOGO_SDC = $(SDC_FILE)

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# Slew, capacitance, fanout, setup and hold are repaired again on global
# route parasitics in the pre-route hook, after the rebuffer chains of the
# tree step are removed, so the stock repair after global routing is off.
export SKIP_INCREMENTAL_REPAIR = 1
# No -allow_congestion, so global routing stops on overflow and detailed
# routing never starts on a congested database.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FILL AND FINAL
# Plain fill only. Decap cells placed after routing break Metal1 spacing.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/post_final_report.tcl

# STAGE DEPENDENCIES
# The flow's own rules know only some of the hooks, so each stage also
# depends on the scripts that it sources.
$(RESULTS_DIR)/1_2_yosys.v: $(SYNTH_SCRIPT)
$(RESULTS_DIR)/1_2_yosys.v: $(PROJECT_DIR)/constraints/func.sdc
$(RESULTS_DIR)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(FLOW_DIR)/guards.tcl $(LAYER_PARASITICS_FILE) $(FLOW_DIR)/keepout.tcl $(FLOW_DIR)/scan_replace.tcl $(MAKE_TRACKS) $(FASTROUTE_TCL)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(FLOW_DIR)/reserve.tcl
$(RESULTS_DIR)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL)
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(SCAN_STITCH_TCL) $(FLOW_DIR)/guards.tcl $(FLOW_DIR)/spares.tcl
$(RESULTS_DIR)/3_4_place_resized.odb: $(PRE_RESIZE_TCL)
$(RESULTS_DIR)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL) $(FLOW_DIR)/reserve_bands.tcl $(FLOW_DIR)/placed_report.tcl
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_DIR)/clock_root.tcl $(FLOW_DIR)/clock_sinks.tcl $(FLOW_DIR)/guards.tcl $(PROJECT_DIR)/constraints/func.sdc $(FLOW_DIR)/sram_clocks.tcl $(FLOW_DIR)/pin_direction.tcl $(FLOW_DIR)/stage_report.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/clock_leaves.tcl $(FLOW_DIR)/clock_loads.tcl $(KORHOGO_SDC)
$(RESULTS_DIR)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(FASTROUTE_TCL) $(FLOW_DIR)/stage_report.tcl
$(LOG_DIR)/6_report.log: $(POST_FINAL_REPORT_TCL) $(FLOW_DIR)/corner_parasitics.tcl $(FLOW_DIR)/stage_report.tcl $(FLOW_DIR)/sram_clocks.tcl $(FLOW_DIR)/pin_direction.tcl
