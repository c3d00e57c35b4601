SHELL := /bin/bash
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
CONFIG := signoff/korhogo_acq.toml

# FLOW
# One ORFS work area per accumulator placement. The one below the keep-out is
# the design's and is the one that signoff/korhogo_acq.toml reads. The turned
# one on the east edge is kept for comparison.
ACCUMULATOR_PLACEMENT ?= south
# FLOW_WORK may be given on the command line to keep a run apart.
FLOW_WORK ?= $(BUILD)/$(if $(filter south,$(ACCUMULATOR_PLACEMENT)),flow,flow-$(ACCUMULATOR_PLACEMENT))
RESULTS = $(FLOW_WORK)/results
REPORTS = $(FLOW_WORK)/reports
# orfs_in WORK,RESULTS,REPORTS[,SETTINGS]: the flow's make on the work area
# WORK, with its results and reports where given, logs and objects inside it,
# and SETTINGS ahead of the folders.
orfs_in = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  ACCUMULATOR_PLACEMENT=$(ACCUMULATOR_PLACEMENT)$(if $(4), $(4)) \
  WORK_HOME=$(1) RESULTS_DIR=$(2) REPORTS_DIR=$(3) LOG_DIR=$(1)/logs OBJECTS_DIR=$(1)/objects
ORFS = $(call orfs_in,$(FLOW_WORK),$(RESULTS),$(REPORTS))
OPENROAD = openroad -no_init -no_splash -threads 8 -exit
flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)

.PHONY: ci-function ci-function-flight-b all synth floorplan place cts grt route final gds check-gds images routed-image \
  check-floorplan check-floorplan-final check-floorplan-final-fault check-floorplan-fault check-floorplan-spare-fault check-guards early trial-route ci eco \
  power-sources check-clear-arcs scan-sim scan-sim-spare-fault hold-share four-state-sim check-topmetal2 clock-report signoff signoff-revisions

all: eco eco-flight check-gds check-floorplan early

# STAGES
# Each stage writes its database under $(RESULTS) (3_place.odb, 4_cts.odb,
# 5_1_grt.odb, 5_route.odb, 6_final.odb) and starts from the one before it.
# ORFS decides what to redo by file dates, and config.mk adds the hook
# scripts and constraints to each stage's inputs. A change that leaves an
# older date behind (a checkout, a copied file) is not seen: 'make redo-STEP'
# runs one step again whatever the dates (for example redo-4_1_cts,
# redo-5_1_grt, redo-5_2_route), and the later stages then follow by date.
# Each stage target starts its own ORFS make, which checks the RTL's dates
# again, so an RTL edit during a run sends the next stage back to synthesis.
# To finish a run on the RTL that it started from, take the remaining steps
# by redo- targets (redo-5_3_fillcell redo-5_route redo-5_route.sdc
# redo-finish redo-gds).
synth:
	$(ORFS) synth
	@cat $(REPORTS)/synth_cells.txt $(REPORTS)/rtl_stamp.txt

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts: place
	$(ORFS) cts

# Global routing stops on any overflow, so detailed routing starts only from
# a database without it.
grt: cts
	$(ORFS) grt

route: grt
	$(ORFS) route

final: route
	$(ORFS) $(FLOW_WORK)/logs/6_report.log

gds: final
	$(ORFS) gds

redo-%:
	$(ORFS) do-$*

# ECO
# Slew, load, setup and hold repair on the routed database, with an
# incremental route, in a work area of its own. The stock run target hides
# the tool's exit status behind tee, so the step checks for its database.
ECO_WORK ?= $(BUILD)/flow-eco
ECO_RESULTS = $(ECO_WORK)/results
# The layout that sign-off and the own checks read
FINAL = $(ECO_RESULTS)
ORFS_ECO = $(call orfs_in,$(ECO_WORK),$(ECO_RESULTS),$(ECO_WORK)/reports)
ECO_SDC = $(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/shift.sdc

# The repair reads the input's extraction scaled per corner as sign-off
# scales it, and Steiner estimates on every net that it changes or adds, so
# the margins cover only those estimates and the reroute.
# Only changed nets are estimated. On estimates alone, release-1's routed database read 0.16 ns more setup slack.
ECO_SETUP_MARGIN = 0.1
# A later round (ECO ROUNDS below) changes few nets, but on release-6r the
# reroute still took 0.092 ns of round 2's repair at 0.1 ns (+0.091 ns
# estimated, -0.001 ns routed), and round 3, with 1 ps to repair, ended at
# -0.010 ns (run eco-rounds-6). Repaired to 0.2 ns, round 2 gave +0.012 ns
# routed (trial eco-margin-6), so later rounds repair to that.
ECO_LATER_SETUP_MARGIN = 0.2
# Rerouted nets beside new hold buffers can come out shorter, and so faster, than their estimates.
ECO_HOLD_MARGIN = 0.05
# Repeaters are spaced by Steiner estimates, which fall short of the extraction on detoured nets.
ECO_SLEW_MARGIN = 20
ECO_CAP_MARGIN = 20

# CLOCK BALANCE ON THE ROUTED LAYOUT
# Stages of their own between the flow's routed layout and the ECO: pads of
# the clk tree are taken out or added on the layout's extraction, and the
# layout is routed and extracted again (run record clock_skew). Each later
# round measures the one before and corrects it. The ECO starts from the
# last round's final layout.
CLOCK_ECO_ROUNDS = 1 2 3
CLOCK_ECO_WORK ?= $(BUILD)/flow-clock
CLOCK_ECO_RESULTS = $(CLOCK_ECO_WORK)-$(lastword $(CLOCK_ECO_ROUNDS))/results
ORFS_CLOCK_ECO = $(call orfs_in,$$work,$$work/results,$$work/reports)
CLOCK_ECO_SCRIPTS = $(CURDIR)/flow/eco_clock.tcl \
  $(CURDIR)/flow/clock_routed.tcl $(CURDIR)/flow/sram_clocks.tcl $(CURDIR)/flow/clock_leaves.tcl $(CURDIR)/flow/clock_root.tcl $(CURDIR)/flow/pin_direction.tcl \
  $(CURDIR)/flow/eco_route.tcl $(CURDIR)/flow/guards.tcl $(CURDIR)/flow/layer_rc.tcl $(CURDIR)/flow/corner_parasitics.tcl $(ECO_SDC)
# Each round runs again when its input layout or one of the scripts is newer
# than its extraction.
.PHONY: clock-eco-build
clock-eco-build:
	@input=$(RESULTS); \
	for round in $(CLOCK_ECO_ROUNDS); do \
	  work=$(CLOCK_ECO_WORK)-$$round; \
	  if [ -f $$work/results/6_final.spef ] && \
	    [ -z "$$(find $$input/6_final.odb $$input/6_final.spef $(CLOCK_ECO_SCRIPTS) -newer $$work/results/6_final.spef 2>&1)" ]; then \
	    echo "Clock balance round $$round: $$work/results/6_final.spef is up to date"; \
	  else \
	    set -e; rm -rf $$work; \
	    final=0; if [ $$round = $(lastword $(CLOCK_ECO_ROUNDS)) ]; then final=1; fi; \
	    CLOCK_ECO_INPUT=$$input ECO_SDC="$(ECO_SDC)" CLOCK_ECO_FINAL=$$final \
	      $(ORFS_CLOCK_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=6_0_clock; \
	    test -f $$work/results/6_1_fill.odb; \
	    $(ORFS_CLOCK_ECO) do-6_report; \
	    test -f $$work/results/6_final.spef; \
	    set +e; \
	  fi; \
	  input=$$work/results; \
	done

# ECO ROUNDS
# A round repairs on the input's extraction, but times each net that it
# changes or adds on a Steiner estimate, which does not see the macros that
# the reroute then goes round. On run release-6r lane 1's W32 multiplier,
# whose cells lie on both sides of u_capture/u_buffer_0, read +0.102 ns
# estimated and -0.826 ns routed after one round, and a second round on that
# routed layout's own extraction reached -0.074 ns. So a round whose check
# fails is followed by another on its own routed layout and extraction, with
# the later rounds' setup margin, up to the last of ECO_ROUNDS. Round N
# works in $(ECO_WORK)-N, and $(ECO_WORK) is a link to the round that passed
# its check, or to the last.
# A round runs again when its input layout or one of its scripts is newer
# than its extraction, and its check when the extraction or a check script
# is newer than the check's summary. 'make eco-stage' runs the rounds on the
# clock rounds' results as they stand, without asking ORFS about their dates.
ECO_ROUNDS = 1 2 3
ORFS_ECO_ROUND = $(call orfs_in,$$work,$$work/results,$$work/reports)
ECO_SCRIPTS = $(CURDIR)/flow/eco.tcl \
  $(CURDIR)/flow/eco_route.tcl $(CURDIR)/flow/guards.tcl $(CURDIR)/flow/layer_rc.tcl $(CURDIR)/flow/corner_parasitics.tcl \
  $(CURDIR)/flow/stage_report.tcl $(ECO_SDC)
# 'make eco-layout' builds the layout without judging it, for the own checks,
# which run whatever the ECO check says.
.PHONY: eco-stage eco-build eco-layout eco-check eco-check-fault
eco: gds
	@$(MAKE) --no-print-directory eco-stage

eco-layout: gds
	@$(MAKE) --no-print-directory eco-build

eco-stage: eco-build
	@if [ ! -f $(ECO_CHECK_DIR)/summary.txt ] || \
	  [ -n "$$(find $(ECO_RESULTS)/6_final.spef $(ECO_CHECK_INPUTS) -newer $(ECO_CHECK_DIR)/summary.txt 2>&1)" ]; then \
	  $(MAKE) --no-print-directory eco-check || true; \
	fi
	@$(ECO_CHECK_VERDICT)

eco-build: clock-eco-build
	@set -e; input=$(CLOCK_ECO_RESULTS); final=; \
	for round in $(ECO_ROUNDS); do \
	  work=$(ECO_WORK)-$$round; \
	  if [ -n "$$final" ]; then \
	    rm -rf $$work; continue; \
	  fi; \
	  if [ -f $$work/results/6_final.spef ] && \
	    [ -z "$$(find $$input/6_final.odb $$input/6_final.spef $(ECO_SCRIPTS) -newer $$work/results/6_final.spef 2>&1)" ]; then \
	    echo "ECO round $$round: $$work/results/6_final.spef is up to date"; \
	  else \
	    rm -rf $$work; \
	    setup_margin=$(ECO_LATER_SETUP_MARGIN); \
	    if [ $$round = $(firstword $(ECO_ROUNDS)) ]; then setup_margin=$(ECO_SETUP_MARGIN); fi; \
	    ECO_INPUT=$$input ECO_SDC="$(ECO_SDC)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$$setup_margin \
	      ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_SLEW_LIMIT=$(ECO_CHECK_SLEW_LIMIT) \
	      $(ORFS_ECO_ROUND) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco; \
	    test -f $$work/results/6_1_fill.odb; \
	    $(ORFS_ECO_ROUND) do-6_report; \
	    test -f $$work/results/6_final.spef; \
	  fi; \
	  if [ ! -f $$work/check/summary.txt ] || \
	    [ -n "$$(find $$work/results/6_final.spef $(ECO_CHECK_INPUTS) -newer $$work/check/summary.txt 2>&1)" ]; then \
	    $(MAKE) --no-print-directory eco-check ECO_CHECK_DIR=$$work/check \
	      ECO_CHECK_ODB=$$work/results/6_final.odb ECO_CHECK_SPEF=$$work/results/6_final.spef || true; \
	  fi; \
	  if [ -s $$work/check/summary.txt ] && ! grep -qv ' PASS$$' $$work/check/summary.txt; then \
	    final=$$work; echo "ECO round $$round passes its check"; \
	  elif [ $$round = $(lastword $(ECO_ROUNDS)) ]; then \
	    final=$$work; echo "ECO round $$round, the last, fails its check"; \
	  else \
	    echo "ECO round $$round fails its check, so round $$((round + 1)) repairs its routed layout"; \
	  fi; \
	  input=$$work/results; \
	done; \
	rm -rf $(ECO_WORK); ln -s $$(basename $$final) $(ECO_WORK); \
	work=$$final; \
	if [ -f $$work/results/6_final.gds ] && [ -z "$$(find $$work/results/6_final.odb -newer $$work/results/6_final.gds 2>&1)" ]; then \
	  echo "ECO: $$work/results/6_final.gds is up to date"; \
	else \
	  $(ORFS_ECO_ROUND) do-gds; \
	fi; \
	echo "ECO: $(ECO_WORK) is $$(basename $$final)"

# CHECK OF THE ECO RESULT
# Each mode alone at each corner, in a session of its own, on the new
# layout's own extraction scaled per corner, as sign-off times it. Every
# session adds one line to the summary, and the stage fails unless each
# line ends in PASS.
ECO_CHECK_DIR ?= $(ECO_WORK)/check
ECO_CHECK_ODB ?= $(ECO_RESULTS)/6_final.odb
ECO_CHECK_SPEF ?= $(ECO_RESULTS)/6_final.spef
ECO_CHECK_CORNERS = slow typ fast
# Sign-off's own bars, since the check gives sign-off's figures (Correlation
# of the ECO check with sign-off)
ECO_CHECK_SETUP_MARGIN = 0
ECO_CHECK_HOLD_MARGIN = 0
# The specification's core-net transition, from the locked limits
ECO_CHECK_SLEW_LIMIT = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["timing"]["max_slew_ns"])' \
  $(CURDIR)/signoff/korhogo_acq.limits.toml)
ECO_CHECK_INPUTS = $(CURDIR)/flow/eco_check.tcl $(CURDIR)/flow/corner_parasitics.tcl $(ECO_SDC)
ECO_CHECK_VERDICT = test -s $(ECO_CHECK_DIR)/summary.txt && ! grep -qv ' PASS$$' $(ECO_CHECK_DIR)/summary.txt || \
  { echo "ECO check failed, see $(ECO_CHECK_DIR)/summary.txt"; exit 1; }
eco-check:
	mkdir -p $(ECO_CHECK_DIR)
	CORNERS= CORNER_SPEF=$(ECO_CHECK_SPEF) CORNER_SPEF_DIR=$(ECO_CHECK_DIR) \
	  openroad -no_init -no_splash -threads 1 -exit flow/corner_parasitics.tcl > $(ECO_CHECK_DIR)/corner_parasitics.log 2>&1
	@rm -f $(ECO_CHECK_DIR)/summary.txt $(ECO_CHECK_DIR)/summary.tmp; \
	for corner in $(ECO_CHECK_CORNERS); do \
	  variable=$$(echo $$corner | tr a-z A-Z)_LIB_FILES; \
	  liberty=$$($(ORFS_ECO) print-$$variable | sed -n "s/^$$variable: //p"); \
	  for sdc in $(ECO_SDC); do \
	    mode=$$(basename $$sdc .sdc); \
	    log=$(ECO_CHECK_DIR)/$${mode}_$$corner.log; \
	    if ECO_CHECK_MODE=$$mode ECO_CHECK_CORNER=$$corner ECO_CHECK_SDC=$$sdc ECO_CHECK_LIBERTY="$$liberty" \
	      ECO_CHECK_ODB=$(ECO_CHECK_ODB) ECO_CHECK_SPEF=$(ECO_CHECK_DIR)/$$corner.spef \
	      ECO_CHECK_SETUP_MARGIN=$(ECO_CHECK_SETUP_MARGIN) ECO_CHECK_HOLD_MARGIN=$(ECO_CHECK_HOLD_MARGIN) \
	      ECO_CHECK_SLEW_LIMIT=$(ECO_CHECK_SLEW_LIMIT) ECO_CHECK_REPORT=$(ECO_CHECK_DIR)/$${mode}_$$corner.rpt \
	      openroad -no_init -no_splash -threads 1 -exit flow/eco_check.tcl > $$log 2>&1; then status=0; else status=$$?; fi; \
	    line=$$(grep '^ECO CHECK ' $$log); \
	    if [ -z "$$line" ] || { [ $$status -ne 0 ] && [ "$${line##* }" = PASS ]; }; then \
	      line="ECO CHECK $$mode $$corner gave no figures (exit $$status, see $$log) FAIL"; \
	    fi; \
	    echo "$$line" | tee -a $(ECO_CHECK_DIR)/summary.tmp; \
	  done; \
	done; \
	mv $(ECO_CHECK_DIR)/summary.tmp $(ECO_CHECK_DIR)/summary.txt
	@$(ECO_CHECK_VERDICT)

# The check must fail on the same layout once a bar is out of reach. It gets
# a setup margin of a whole period at the slow corner in the first mode.
eco-check-fault:
	@if $(MAKE) --no-print-directory eco-check ECO_CHECK_DIR=$(ECO_WORK)/check_fault ECO_CHECK_CORNERS=slow \
	  ECO_SDC=$(firstword $(ECO_SDC)) ECO_CHECK_SETUP_MARGIN=7.518; then \
	  echo "eco_check passed an impossible setup margin"; exit 1; \
	fi; \
	if grep -q 'setup WNS .* under 7.518' $(ECO_WORK)/check_fault/*.log; then \
	  echo "eco_check failed on the impossible setup margin, as it must"; \
	else \
	  echo "eco_check failed, but not on the setup margin"; exit 1; \
	fi

check-gds: eco-layout
	klayout -b -r flow/check_gds.py -rd gds=$(FINAL)/6_final.gds -rd def_file=$(FINAL)/6_final.def -rd top=korhogo_acq \
	  -rd macros="$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')" \
	  2>&1 | tee $(REPORTS)/check_gds.log; exit $${PIPESTATUS[0]}

# CHECKS
check-floorplan: place
	RESULTS_DIR=$(RESULTS) FLOW_CONFIG=$(CURDIR)/flow/config.mk ACCUMULATOR_PLACEMENT=$(ACCUMULATOR_PLACEMENT) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.log; \
	  exit $${PIPESTATUS[0]}

# The same targets on the final layout
check-floorplan-final: eco-layout
	RESULTS_DIR=$(RESULTS) FLOORPLAN_ODB=$(FINAL)/6_final.odb FLOW_CONFIG=$(CURDIR)/flow/config.mk ACCUMULATOR_PLACEMENT=$(ACCUMULATOR_PLACEMENT) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan_final.log; \
	  exit $${PIPESTATUS[0]}

check-floorplan-final-fault: eco-layout
	RESULTS_DIR=$(RESULTS) FAULT_DIR=$(BUILD)/floorplan_final_fault \
	  $(OPENROAD) tests/cases/floorplan_final_fault.tcl
	if RESULTS_DIR=$(BUILD)/floorplan_final_fault FLOORPLAN_ODB=$(BUILD)/floorplan_final_fault/6_final.odb \
	  FLOW_CONFIG=$(CURDIR)/flow/config.mk ACCUMULATOR_PLACEMENT=$(ACCUMULATOR_PLACEMENT) \
	  $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a broken final database"; exit 1; \
	else \
	  echo "check_floorplan failed on the broken final database, as it must"; \
	fi

check-floorplan-fault: place
	RESULTS_DIR=$(RESULTS) FAULT_DIR=$(BUILD)/floorplan_fault \
	  $(OPENROAD) tests/cases/floorplan_fault.tcl
	if RESULTS_DIR=$(BUILD)/floorplan_fault FLOW_CONFIG=$(BUILD)/floorplan_fault/config.mk ACCUMULATOR_PLACEMENT=$(ACCUMULATOR_PLACEMENT) \
	  $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a broken database"; exit 1; \
	else \
	  echo "check_floorplan failed on the broken database, as it must"; \
	fi

# The check must fail its spare placement item on a copy with one spare
# group in the keep-out.
check-floorplan-spare-fault: place
	RESULTS_DIR=$(RESULTS) FAULT_DIR=$(BUILD)/floorplan_spare_fault \
	  $(OPENROAD) tests/cases/spare_keepout_fault.tcl
	if RESULTS_DIR=$(BUILD)/floorplan_spare_fault FLOW_CONFIG=$(CURDIR)/flow/config.mk ACCUMULATOR_PLACEMENT=$(ACCUMULATOR_PLACEMENT) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/floorplan_spare_fault/check.log 2>&1; then \
	  echo "check_floorplan passed a spare group in the keep-out"; exit 1; \
	elif grep -q '^FAIL *spare/placement .*in the keep-out' $(BUILD)/floorplan_spare_fault/check.log; then \
	  echo "check_floorplan failed on the spare group in the keep-out, as it must"; \
	else \
	  echo "check_floorplan failed, but not on the spare placement"; exit 1; \
	fi

# Each flow guard must stop on its own broken input (exit 3) and pass the
# placed design as it is.
GUARD_FAULTS = unmatched unconstrained macro supply
check-guards: place
	RESULTS_DIR=$(RESULTS) FAULT_DIR=$(BUILD)/guard_faults GUARD_FAULT=none \
	  $(OPENROAD) tests/cases/flow_guard_faults.tcl
	for fault in $(GUARD_FAULTS); do \
	  RESULTS_DIR=$(RESULTS) FAULT_DIR=$(BUILD)/guard_faults GUARD_FAULT=$$fault \
	    $(OPENROAD) tests/cases/flow_guard_faults.tcl; status=$$?; \
	  if [ $$status -ne 3 ]; then \
	    echo "guard did not stop on the broken input $$fault (exit $$status)"; exit 1; \
	  fi; \
	  echo "guard stopped on the broken input $$fault, as it must"; \
	done

early: place base-source
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out $(BUILD)/signoff_early

# TRIAL ROUTE AND PICTURES
trial-route: place
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) QT_QPA_PLATFORM=offscreen \
	  TRIAL_ROUTE_IMAGE=$(REPORTS)/trial_route_congestion.png \
	  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	  openroad -no_init -no_splash -threads 8 -gui -exit flow/trial_route.tcl 2>&1 | tee $(REPORTS)/trial_route.log; \
	  exit $${PIPESTATUS[0]}

images: place
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/images.tcl

routed-image: final
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/routed_image.tcl

# SIGN-OFF
# The drop analysis is fed at the parent's grid crossings, which follow the
# routed stripes, so the feed points are written from the final database
# before the sign-off run reads them.
power-sources: eco-layout
	SOURCES_ODB=$(FINAL)/6_final.odb SOURCES_TOML=$(CURDIR)/signoff/power_sources.toml \
	  $(OPENROAD) scripts/power_sources.tcl

check-clear-arcs: eco-layout
	CHECK_ODB=$(FINAL)/6_final.odb CHECK_SDC=$(FINAL)/6_final.sdc \
	  $(OPENROAD) scripts/check_clear_arcs.tcl 2>&1 | tee $(REPORTS)/check_clear_arcs.log; \
	  exit $${PIPESTATUS[0]}

scan-sim: eco-layout
	python3 scripts/scan_shift_sim.py --netlist $(FINAL)/6_final.v --map $(RESULTS)/scan_chains.tsv \
	  --work $(BUILD)/scan_sim 2>&1 | tee $(REPORTS)/scan_sim.log; exit $${PIPESTATUS[0]}

# The simulation must fail on a copy of the netlist whose spare flop left
# its tie-off without joining a chain.
scan-sim-spare-fault: eco-layout
	python3 tests/cases/scan_broken_chain.py --netlist $(FINAL)/6_final.v --map $(RESULTS)/scan_chains.tsv \
	  --out $(BUILD)/scan_sim_spare_fault/6_final.v --case loose-spare
	if python3 scripts/scan_shift_sim.py --netlist $(BUILD)/scan_sim_spare_fault/6_final.v --map $(RESULTS)/scan_chains.tsv \
	  --work $(BUILD)/scan_sim_spare_fault/work > $(BUILD)/scan_sim_spare_fault/sim.log 2>&1; then \
	  echo "scan_shift_sim passed a spare flop off its tie-off"; exit 1; \
	elif grep -q 'scan flops of the netlist are in no chain' $(BUILD)/scan_sim_spare_fault/sim.log; then \
	  echo "scan_shift_sim failed on the loose spare flop, as it must"; \
	else \
	  echo "scan_shift_sim failed, but not on the loose spare flop"; exit 1; \
	fi

hold-share: eco-layout
	HOLD_ODB=$(FINAL)/6_final.odb $(OPENROAD) scripts/hold_share.tcl 2>&1 | tee $(REPORTS)/hold_share.log; \
	  exit $${PIPESTATUS[0]}

four-state-sim:
	python3 scripts/four_state_sim.py --work $(BUILD)/four_state_sim

check-topmetal2: eco-layout
	python3 scripts/check_topmetal2.py $(FINAL)/6_final.gds --top korhogo_acq 2>&1 | tee $(REPORTS)/check_topmetal2.log; \
	  exit $${PIPESTATUS[0]}

# Skew, lead and tree transition from the sign-off extraction, one session a
# corner, so this runs after the sign-off command.
SIGNOFF_OUT ?= $(BUILD)/signoff_full
# For example --record, to write the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
clock-report:
	CLOCK_ODB=$(FINAL)/6_final.odb CLOCK_SDC=$(CURDIR)/constraints/func.sdc CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	  openroad -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl 2>&1 | tee $(REPORTS)/clock_report.log; \
	  exit $${PIPESTATUS[0]}

# All three revisions. The flight ECO starts from the base layout as soon as
# that is built, and once its layout is checked, the flight revision's
# sign-off and revision B's ECO and sign-off run beside the base revision's.
# Every own check runs even when one before it fails, and the target fails
# if any did. The steps after the flow run in a make of their own, which
# reads this file once the flow is done.
signoff: gds
	@$(MAKE) --no-print-directory signoff-revisions

signoff-revisions: eco-layout base-source
	status=0; \
	( $(MAKE) --no-print-directory eco-flight-build > $(BUILD)/eco_flight.log 2>&1; echo $$? > $(BUILD)/eco_flight.status; \
	  $(MAKE) --no-print-directory eco-flight-stage >> $(BUILD)/eco_flight.log 2>&1; \
	  ( $(MAKE) --no-print-directory signoff-flight-b-checks > $(BUILD)/signoff_flight_b.log 2>&1; \
	    echo $$? > $(BUILD)/signoff_flight_b.status ) & \
	  $(MAKE) --no-print-directory signoff-flight > $(BUILD)/signoff_flight.log 2>&1; echo $$? > $(BUILD)/signoff_flight.status; \
	  wait ) & \
	$(MAKE) --no-print-directory eco-stage || status=1; \
	$(MAKE) --no-print-directory check-gds || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory check-clear-arcs || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory hold-share || status=1; \
	$(MAKE) --no-print-directory four-state-sim || status=1; \
	$(MAKE) --no-print-directory check-topmetal2 || status=1; \
	$(MAKE) --no-print-directory power-sources || status=1; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) -j 8 --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	wait; \
	cat $(BUILD)/signoff_flight.log $(BUILD)/signoff_flight_b.log; \
	test "$$(cat $(BUILD)/eco_flight.status)" = 0 || { echo "flight ECO failed, see $(BUILD)/eco_flight.log"; status=1; }; \
	test "$$(cat $(BUILD)/signoff_flight.status)" = 0 || { echo "flight sign-off failed, see $(BUILD)/signoff_flight.log"; status=1; }; \
	test "$$(cat $(BUILD)/signoff_flight_b.status)" = 0 || { echo "revision B sign-off failed, see $(BUILD)/signoff_flight_b.log"; status=1; }; \
	exit $$status

# CI
# Every step runs even when one before it fails, and the last line counts them.
CI_STEPS = ci-function ci-function-flight-b place check-floorplan early four-state-sim
ci-function: base-source
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff_function

# Revision B's patched RTL and testbench, so that the patches stay applied
# and passing
ci-function-flight-b: flight-b-source
	signoff run signoff/korhogo_acq_flight_b.toml --only lock,design,bench -j 8 --out $(BUILD)/signoff_function_flight_b

ci:
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

include flight.mk
include views.mk
include power.mk
include eco.mk

# REPEATABILITY
# A second clean clone of the same commit, built beside this one at the same
# thread counts ('make eco-flight-b-layout' there), must give the same file
# at every stage database, clock round and revision: make compare-builds
# OTHER_BUILD=that clone's build folder.
OTHER_BUILD ?=
.PHONY: compare-builds compare-builds-fault
compare-builds:
	@test -n "$(OTHER_BUILD)" || { echo "compare-builds needs OTHER_BUILD, the second clone's build folder"; exit 1; }
	mkdir -p $(REPORTS)
	python3 scripts/compare_builds.py $(BUILD) $(OTHER_BUILD) 2>&1 | tee $(REPORTS)/compare_builds.txt; exit $${PIPESTATUS[0]}

# The comparison must fail on a copy of this build in which the base ECO's
# database is the flight revision's.
compare-builds-fault:
	@fault=$(BUILD)/compare_fault; rm -rf $$fault; \
	for file in $$(cd $(BUILD) && ls -d flow/results/*.odb flow*/results/6_final.* flow*/results/scan_chains.tsv flow-clock-*/results/6_final.odb 2>/dev/null | sort -u); do \
	  mkdir -p $$fault/$$(dirname $$file); ln -s $(BUILD)/$$file $$fault/$$file; \
	done; \
	ln -sfn $(BUILD)/flow-flight/results/6_final.odb $$fault/flow-eco/results/6_final.odb; \
	if python3 scripts/compare_builds.py $(BUILD) $$fault > $$fault.log 2>&1; then \
	  echo "compare_builds passed a build whose base ECO database is another"; exit 1; \
	elif grep -q '^flow-eco/results/6_final.odb .*FAIL, differs' $$fault.log && [ $$(grep -c '^flow.* FAIL' $$fault.log) = 1 ]; then \
	  echo "compare_builds failed on the swapped base ECO database alone, as it must"; \
	else \
	  echo "compare_builds failed, but not on the swapped database alone (see $$fault.log)"; exit 1; \
	fi
