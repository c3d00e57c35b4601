# FLIGHT REVISION
# The hold and slew ECO of the flight-parts review, run on the routed base
# layout in a work area of its own. Its constraints raise the hold
# uncertainty to 0.06 ns and cut the transition limit to 0.75 ns, and its
# sign-off configuration includes the flight limits.
FLIGHT_WORK ?= $(BUILD)/flow-flight
FLIGHT_RESULTS = $(FLIGHT_WORK)/results
FLIGHT_REPORTS = $(FLIGHT_WORK)/reports
FLIGHT_CONFIG = signoff/korhogo_acq_flight.toml
FLIGHT_LIMITS = signoff/korhogo_acq_flight.limits.toml
FLIGHT_SIGNOFF_OUT ?= $(BUILD)/signoff_flight
ORFS_FLIGHT = $(call orfs_in,$(FLIGHT_WORK),$(FLIGHT_RESULTS),$(FLIGHT_REPORTS))
# The main mode comes first and gets the slew, load and setup repair.
FLIGHT_SDC = $(CURDIR)/constraints/func_flight.sdc $(CURDIR)/constraints/shift_flight.sdc

# REPAIR MARGINS
# The repair reads the base extraction scaled for each corner as sign-off
# scales it, so the margins cover only what the reroute changes. A net left
# as it was still moved by up to 11% in slew once its neighbours were
# rerouted (0.751 to 0.832 ns at the slow corner), and new nets have no wire
# until they are routed, so every net is repaired to 0.6 ns, 20% under the
# flight limit. Setup and hold keep the base ECO's margins.
FLIGHT_SETUP_MARGIN = 0.1
FLIGHT_HOLD_MARGIN = 0.05
FLIGHT_SLEW_MARGIN = 20
FLIGHT_CAP_MARGIN = 20

# The stage runs again when the base layout or one of its own inputs is newer
# than its GDS. The flight constraints source the base ones.
FLIGHT_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(CURDIR)/flow/eco_flight.tcl $(CURDIR)/flow/eco_route.tcl \
  $(CURDIR)/flow/guards.tcl $(CURDIR)/flow/layer_rc.tcl $(CURDIR)/flow/stage_report.tcl \
  $(CURDIR)/flow/corner_parasitics.tcl $(CURDIR)/flow/eco_check.tcl $(CURDIR)/flight.mk $(FLIGHT_SDC) \
  $(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/shift.sdc

.PHONY: flight-image eco-flight check-eco-flight check-floorplan-flight hold-share-flight eco-record eco-record-fault \
  check-gds-flight scan-sim-flight check-topmetal2-flight clock-report-flight signoff-flight

# 'make eco-flight-layout' builds the flight layout without judging it, for
# the own checks, which run whatever the flight check says.
.PHONY: eco-flight-layout eco-flight-stage eco-flight-build
eco-flight: eco-layout
	@$(MAKE) --no-print-directory eco-flight-stage

eco-flight-layout: eco-layout
	@$(MAKE) --no-print-directory eco-flight-build

eco-flight-stage: eco-flight-build
	@if [ ! -f $(FLIGHT_CHECK_DIR)/summary.txt ] || \
	  [ -n "$$(find $(FLIGHT_RESULTS)/6_final.gds -newer $(FLIGHT_CHECK_DIR)/summary.txt 2>&1)" ]; then \
	  $(MAKE) --no-print-directory check-eco-flight || true; \
	fi
	@$(FLIGHT_CHECK_VERDICT)

eco-flight-build:
	@if [ -f $(FLIGHT_RESULTS)/6_final.gds ] && [ -z "$$(find $(FLIGHT_INPUTS) -newer $(FLIGHT_RESULTS)/6_final.gds 2>&1)" ]; then \
	  echo "Flight ECO: $(FLIGHT_RESULTS)/6_final.gds is up to date"; \
	else \
	  set -e; rm -rf $(FLIGHT_WORK); \
	  FLIGHT_INPUT=$(ECO_RESULTS) FLIGHT_SDC="$(FLIGHT_SDC)" \
	    FLIGHT_SETUP_MARGIN=$(FLIGHT_SETUP_MARGIN) FLIGHT_HOLD_MARGIN=$(FLIGHT_HOLD_MARGIN) \
	    FLIGHT_SLEW_MARGIN=$(FLIGHT_SLEW_MARGIN) FLIGHT_CAP_MARGIN=$(FLIGHT_CAP_MARGIN) FLIGHT_SLEW_LIMIT=$(FLIGHT_SLEW_LIMIT) \
	    $(ORFS_FLIGHT) run RUN_SCRIPT=$(CURDIR)/flow/eco_flight.tcl RUN_LOG_NAME_STEM=6_0_flight; \
	  test -f $(FLIGHT_RESULTS)/6_1_fill.odb; \
	  $(ORFS_FLIGHT) do-6_report do-gds; \
	fi

# CHECK OF THE FLIGHT LAYOUT
# Each mode alone at each corner, in a session of its own, on the flight
# layout's extraction scaled as sign-off scales it. The corners of one mode
# run side by side. That extraction is sign-off's own, so the bars are
# sign-off's: no negative slack and no pin over the flight transition limit.
FLIGHT_CHECK_DIR = $(FLIGHT_WORK)/check
FLIGHT_CHECK_CORNERS = slow typ fast
FLIGHT_CHECK_SETUP_MARGIN = 0
FLIGHT_CHECK_HOLD_MARGIN = 0
FLIGHT_SLEW_LIMIT = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["timing"]["max_slew_ns"])' \
  $(CURDIR)/$(FLIGHT_LIMITS))
FLIGHT_CHECK_VERDICT = test -s $(FLIGHT_CHECK_DIR)/summary.txt && ! grep -qv ' PASS$$' $(FLIGHT_CHECK_DIR)/summary.txt || \
  { echo "Flight ECO check failed, see $(FLIGHT_CHECK_DIR)/summary.txt"; exit 1; }
# eco_layout_check PREFIX: the recipe of the check above for the layout in
# $(PREFIX_RESULTS), with the constraints $(PREFIX_SDC), the flow call
# $(ORFS_PREFIX) and its reports in $(PREFIX_CHECK_DIR). The flight
# revision and revision B share it.
define eco_layout_check
mkdir -p $($(1)_CHECK_DIR)
CORNERS= CORNER_SPEF=$($(1)_RESULTS)/6_final.spef CORNER_SPEF_DIR=$($(1)_CHECK_DIR) \
  openroad -no_init -no_splash -threads 1 -exit flow/corner_parasitics.tcl > $($(1)_CHECK_DIR)/corner_parasitics.log 2>&1
@rm -f $($(1)_CHECK_DIR)/summary.txt $($(1)_CHECK_DIR)/summary.tmp; \
for sdc in $($(1)_SDC); do \
  mode=$$(basename $$sdc .sdc); \
  for corner in $(FLIGHT_CHECK_CORNERS); do \
    variable=$$(echo $$corner | tr a-z A-Z)_LIB_FILES; \
    liberty=$$($(ORFS_$(1)) print-$$variable | sed -n "s/^$$variable: //p"); \
    run=$($(1)_CHECK_DIR)/$${mode}_$$corner; \
    ( ECO_CHECK_MODE=$$mode ECO_CHECK_CORNER=$$corner ECO_CHECK_SDC=$$sdc ECO_CHECK_LIBERTY="$$liberty" \
      ECO_CHECK_ODB=$($(1)_RESULTS)/6_final.odb ECO_CHECK_SPEF=$($(1)_CHECK_DIR)/$$corner.spef \
      ECO_CHECK_SETUP_MARGIN=$(FLIGHT_CHECK_SETUP_MARGIN) ECO_CHECK_HOLD_MARGIN=$(FLIGHT_CHECK_HOLD_MARGIN) \
      ECO_CHECK_SLEW_LIMIT=$(FLIGHT_SLEW_LIMIT) ECO_CHECK_REPORT=$$run.rpt \
      openroad -no_init -no_splash -threads 1 -exit flow/eco_check.tcl > $$run.log 2>&1; \
      echo $$? > $$run.status ) & \
  done; \
  wait; \
  for corner in $(FLIGHT_CHECK_CORNERS); do \
    run=$($(1)_CHECK_DIR)/$${mode}_$$corner; \
    status=$$(cat $$run.status); \
    line=$$(grep '^ECO CHECK ' $$run.log); \
    if [ -z "$$line" ] || { [ "$$status" != 0 ] && [ "$${line##* }" = PASS ]; }; then \
      line="ECO CHECK $$mode $$corner gave no figures (exit $$status, see $$run.log) FAIL"; \
    fi; \
    echo "$$line" | tee -a $($(1)_CHECK_DIR)/summary.tmp; \
  done; \
done; \
mv $($(1)_CHECK_DIR)/summary.tmp $($(1)_CHECK_DIR)/summary.txt
endef

check-eco-flight:
	$(call eco_layout_check,FLIGHT)
	@$(FLIGHT_CHECK_VERDICT)

# OWN CHECKS ON THE FLIGHT LAYOUT
# The same scripts as on the base layout. The power feed points are not
# written again, because the grid is the base one.
check-floorplan-flight: eco-flight-layout
	mkdir -p $(FLIGHT_REPORTS)
	RESULTS_DIR=$(RESULTS) FLOORPLAN_ODB=$(FLIGHT_RESULTS)/6_final.odb FLOW_CONFIG=$(CURDIR)/flow/config.mk \
	  ACCUMULATOR_PLACEMENT=$(ACCUMULATOR_PLACEMENT) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLIGHT_REPORTS)/check_floorplan.log; \
	  exit $${PIPESTATUS[0]}

hold-share-flight: eco-flight-layout
	mkdir -p $(FLIGHT_REPORTS)
	HOLD_ODB=$(FLIGHT_RESULTS)/6_final.odb $(OPENROAD) scripts/hold_share.tcl 2>&1 | tee $(FLIGHT_REPORTS)/hold_share.log; \
	  exit $${PIPESTATUS[0]}

check-gds-flight: eco-flight-layout
	mkdir -p $(FLIGHT_REPORTS)
	klayout -b -r flow/check_gds.py -rd gds=$(FLIGHT_RESULTS)/6_final.gds -rd def_file=$(FLIGHT_RESULTS)/6_final.def -rd top=korhogo_acq \
	  -rd macros="$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')" \
	  2>&1 | tee $(FLIGHT_REPORTS)/check_gds.log; exit $${PIPESTATUS[0]}

scan-sim-flight: eco-flight-layout
	mkdir -p $(FLIGHT_REPORTS)
	python3 scripts/scan_shift_sim.py --netlist $(FLIGHT_RESULTS)/6_final.v --map $(RESULTS)/scan_chains.tsv \
	  --work $(FLIGHT_WORK)/scan_sim 2>&1 | tee $(FLIGHT_REPORTS)/scan_sim.log; exit $${PIPESTATUS[0]}

check-topmetal2-flight: eco-flight-layout
	mkdir -p $(FLIGHT_REPORTS)
	python3 scripts/check_topmetal2.py $(FLIGHT_RESULTS)/6_final.gds --top korhogo_acq 2>&1 | tee $(FLIGHT_REPORTS)/check_topmetal2.log; \
	  exit $${PIPESTATUS[0]}

# ECO RECORD
# Buffers added, cells resized and moved, nets rerouted and where the hold
# buffers fell, from the base and the flight databases. The picture reads the
# record file, which the script replaces whole, and never the log, because
# another make that starts the record on the same folder (signoff-flight
# beside flight-image) truncates the log at once.
FLIGHT_RECORD = $(FLIGHT_REPORTS)/eco_record.txt
eco-record: eco-flight-layout
	mkdir -p $(FLIGHT_REPORTS)
	RECORD_BASE_ODB=$(ECO_RESULTS)/6_final.odb RECORD_FLIGHT_ODB=$(FLIGHT_RESULTS)/6_final.odb RECORD_FILE=$(FLIGHT_RECORD) \
	  $(OPENROAD) scripts/eco_record.tcl 2>&1 | tee $(FLIGHT_REPORTS)/eco_record.log; exit $${PIPESTATUS[0]}

# The record must stop on a flight database that is not there, and remove the
# record file that an earlier run left.
eco-record-fault: eco-layout
	@mkdir -p $(FLIGHT_REPORTS); \
	fault_record=$(FLIGHT_REPORTS)/eco_record_fault.txt; \
	touch $$fault_record; \
	if RECORD_BASE_ODB=$(ECO_RESULTS)/6_final.odb RECORD_FLIGHT_ODB=$(FLIGHT_WORK)/missing.odb RECORD_FILE=$$fault_record \
	  $(OPENROAD) scripts/eco_record.tcl > $(FLIGHT_REPORTS)/eco_record_fault.log 2>&1; then \
	  echo "eco_record passed a missing flight database"; exit 1; \
	elif ! grep -q '^FAIL: RECORD_FLIGHT_ODB' $(FLIGHT_REPORTS)/eco_record_fault.log; then \
	  echo "eco_record failed, but not on the missing database (see $(FLIGHT_REPORTS)/eco_record_fault.log)"; exit 1; \
	elif [ -e $$fault_record ]; then \
	  echo "eco_record failed on the missing flight database but left $$fault_record"; exit 1; \
	else \
	  echo "eco_record failed on the missing flight database and removed the old record, as it must"; \
	fi

# SIGN-OFF
# Skew, lead and tree transition from the flight sign-off's extraction, so
# this runs after the sign-off command.
clock-report-flight:
	mkdir -p $(FLIGHT_REPORTS)
	CLOCK_ODB=$(FLIGHT_RESULTS)/6_final.odb CLOCK_SDC=$(CURDIR)/constraints/func_flight.sdc \
	  CLOCK_SPEF_DIR=$(FLIGHT_SIGNOFF_OUT)/parasitics \
	  openroad -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl 2>&1 | tee $(FLIGHT_REPORTS)/clock_report.log; \
	  exit $${PIPESTATUS[0]}

# Every own check runs even when one before it fails, and the target fails
# if any did.
signoff-flight: eco-flight-layout base-source
	status=0; \
	$(MAKE) --no-print-directory eco-flight || status=1; \
	$(MAKE) --no-print-directory check-gds-flight || status=1; \
	$(MAKE) --no-print-directory check-floorplan-flight || status=1; \
	$(MAKE) --no-print-directory scan-sim-flight || status=1; \
	$(MAKE) --no-print-directory hold-share-flight || status=1; \
	$(MAKE) --no-print-directory check-topmetal2-flight || status=1; \
	$(MAKE) --no-print-directory eco-record || status=1; \
	signoff run $(FLIGHT_CONFIG) $(SIGNOFF_ARGS) -j 8 --out $(FLIGHT_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory clock-report-flight || status=1; \
	exit $$status

# The flight layout with the cells that its ECO added, resized or moved, from
# the ECO record
flight-image: eco-record
	FLIGHT_RESULTS=$(FLIGHT_RESULTS) FLIGHT_RECORD=$(FLIGHT_RECORD) FLIGHT_IMAGE=$(FLIGHT_REPORTS)/flight.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 1 -gui -exit flow/flight_image.tcl
