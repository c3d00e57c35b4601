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
FLOW_WORK = $(BUILD)/$(if $(filter south,$(ACCUMULATOR_PLACEMENT)),flow,flow-$(ACCUMULATOR_PLACEMENT))
RESULTS = $(FLOW_WORK)/results
REPORTS = $(FLOW_WORK)/reports
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  ACCUMULATOR_PLACEMENT=$(ACCUMULATOR_PLACEMENT) \
  WORK_HOME=$(FLOW_WORK) \
  RESULTS_DIR=$(RESULTS) \
  REPORTS_DIR=$(REPORTS) \
  LOG_DIR=$(FLOW_WORK)/logs \
  OBJECTS_DIR=$(FLOW_WORK)/objects
OPENROAD = openroad -no_init -no_splash -threads 8 -exit
flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)

.PHONY: all synth floorplan place cts grt route final gds check-gds images routed-image \
  check-floorplan check-floorplan-fault early trial-route ci

all: gds check-gds check-floorplan early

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

check-gds: gds
	klayout -b -r flow/check_gds.py -rd gds=$(RESULTS)/6_final.gds -rd def_file=$(RESULTS)/6_final.def -rd top=korhogo_acq \
	  -rd macros="$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')" \
	  2>&1 | tee $(REPORTS)/check_gds.log; exit $${PIPESTATUS[0]}

# CHECKS
check-floorplan: place
	RESULTS_DIR=$(RESULTS) FLOW_CONFIG=$(CURDIR)/flow/config.mk ACCUMULATOR_PLACEMENT=$(ACCUMULATOR_PLACEMENT) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.log; \
	  exit $${PIPESTATUS[0]}

check-floorplan-fault: place
	RESULTS_DIR=$(RESULTS) FAULT_DIR=$(BUILD)/floorplan_fault \
	  $(OPENROAD) tests/cases/floorplan_fault.tcl
	if RESULTS_DIR=$(BUILD)/floorplan_fault FLOW_CONFIG=$(BUILD)/floorplan_fault/config.mk ACCUMULATOR_PLACEMENT=$(ACCUMULATOR_PLACEMENT) \
	  $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a broken database"; exit 1; \
	else \
	  echo "check_floorplan failed on the broken database, as it must"; \
	fi

early: place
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

# CI
ci:
	signoff run $(CONFIG) --only lock,design,bench
	$(MAKE) place check-floorplan early
