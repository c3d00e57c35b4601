# PATCHED SOURCES
# The testbench is frozen, so the tests of the base and flight revisions
# come as patches in eco/ (eco/base_*.patch). Revision B's RTL, model,
# testbench and documents add its own patches (eco/flight_b_*.patch) on top.
# Each is applied, in name order, to a copy. The frozen sources stay as they
# are, so make still rebuilds the layouts from them.
BASE_SOURCE = $(BUILD)/base/src
BASE_PATCH_KINDS = tb
BASE_PATCHES = $(sort $(wildcard eco/base_*.patch))
FLIGHT_B_SOURCE = $(BUILD)/flight_b/src
FLIGHT_B_PATCH_KINDS = doc model rtl tb
FLIGHT_B_PATCHES = $(BASE_PATCHES) $(sort $(wildcard eco/flight_b_*.patch))
SOURCE_COPIED = rtl model tb doc tests design.json

# Sign-off reads design.json's paths from the project's root, so every path
# that points into the copy gets the copy's folder in front of it. Paths
# outside the copied folders (the flow configuration and its constraints)
# stay on the project's own files.
define SOURCE_DESIGN_JSON
import json, os, sys

source, prefix, copied = sys.argv[1], sys.argv[2], sys.argv[3].split()
path = os.path.join(source, "design.json")
design = json.load(open(path))

def moved(name):
    if name.split("/")[0] not in copied:
        return name
    if not os.path.exists(os.path.join(source, name)):
        sys.exit(f"design.json names {name}, which is not in the copy")
    return prefix + name

for key in ("files", "inc"):
    design[key] = [moved(name) for name in design[key]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(name) for name in design["bench"][key]]
for key in ("spec", "model"):
    if design[key]:
        design[key] = moved(design[key])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]

with open(path, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
endef
export SOURCE_DESIGN_JSON

# patched_source(copy, name, required patches, patches)
# The copy is built afresh in a folder beside it and replaces the old one
# only where its content differs, so later stages see new dates only after a
# real change. Every patch must apply exactly, without fuzz or reject. On a
# failure the old copy is removed too, since it no longer matches the
# sources, and the failed one is left for inspection.
define patched_source
	@set -e; \
	fresh=$(1).new; \
	trap 'if [ -d $$fresh ]; then rm -rf $(1); echo "$(2) source failed, see $$fresh"; fi' EXIT; \
	rm -rf $$fresh; \
	mkdir -p $$fresh; \
	for patch in $(3); do \
	  test -f $$patch || { echo "missing $$patch"; exit 1; }; \
	done; \
	cp -R $(SOURCE_COPIED) $$fresh/; \
	for patch in $(4); do \
	  echo "applying $$patch"; \
	  patch -d $$fresh -p1 --no-backup-if-mismatch --fuzz=0 --forward --batch --quiet -i $(CURDIR)/$$patch || \
	    { echo "$$patch does not apply"; exit 1; }; \
	done; \
	if find $$fresh -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "patches left rejects in $$fresh"; exit 1; \
	fi; \
	python3 -c "$$SOURCE_DESIGN_JSON" $$fresh $(1:$(CURDIR)/%=%)/ "$(SOURCE_COPIED)"; \
	if diff -r -q $$fresh $(1) > /dev/null 2>&1; then \
	  rm -rf $$fresh; \
	  echo "$(2) source: $(1) is up to date"; \
	else \
	  rm -rf $(1); \
	  mv $$fresh $(1); \
	  echo "$(2) source: $(1) rebuilt"; \
	fi
endef

.PHONY: base-source flight-b-source
base-source:
	$(call patched_source,$(BASE_SOURCE),Base and flight revision,$(BASE_PATCH_KINDS:%=eco/base_%.patch),$(BASE_PATCHES))

flight-b-source:
	$(call patched_source,$(FLIGHT_B_SOURCE),Flight revision B,$(BASE_PATCH_KINDS:%=eco/base_%.patch) $(FLIGHT_B_PATCH_KINDS:%=eco/flight_b_%.patch),$(FLIGHT_B_PATCHES))

# FLIGHT REVISION B SYNTHESIS
# The flow's own synthesis (flow/config.mk, flow/synth.tcl) on the patched
# copy's RTL. Its netlist is revision B's files.synth and the target of the
# patch that the metal-only stage maps onto spare cells.
FLIGHT_B_SYNTH = $(BUILD)/flight_b/synth
FLIGHT_B_SYNTH_WORK = $(BUILD)/flight_b/synth_work
FLIGHT_B_RTL = $(shell python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[2], name) for name in json.load(open(sys.argv[1]))["files"]))' \
  $(FLIGHT_B_SOURCE)/design.json $(CURDIR) 2>/dev/null)
ORFS_FLIGHT_B_SYNTH = $(call orfs_in,$(FLIGHT_B_SYNTH_WORK),$(FLIGHT_B_SYNTH),$(FLIGHT_B_SYNTH_WORK)/reports)

# The RTL list is read from the copy's design.json after the copy is brought
# up to date, so a second make reads it. The netlist is remade only when
# one of the copied RTL files or the synthesis settings is newer.
.PHONY: flight-b-synth flight-b-synth-netlist
flight-b-synth: flight-b-source
	@$(MAKE) --no-print-directory flight-b-synth-netlist

flight-b-synth-netlist:
	@test -n "$(FLIGHT_B_RTL)" || { echo "no RTL list in $(FLIGHT_B_SOURCE)/design.json"; exit 1; }
	@if [ -f $(FLIGHT_B_SYNTH)/1_2_yosys.v ] && \
	  [ -z "$$(find $(FLIGHT_B_RTL) flow/config.mk flow/synth.tcl constraints/func.sdc -newer $(FLIGHT_B_SYNTH)/1_2_yosys.v 2>&1)" ]; then \
	  echo "Flight revision B synthesis: $(FLIGHT_B_SYNTH)/1_2_yosys.v is up to date"; \
	else \
	  set -e; rm -rf $(FLIGHT_B_SYNTH) $(FLIGHT_B_SYNTH_WORK); \
	  $(ORFS_FLIGHT_B_SYNTH) VERILOG_FILES="$(FLIGHT_B_RTL)" $(FLIGHT_B_SYNTH)/1_2_yosys.v; \
	  cat $(FLIGHT_B_SYNTH_WORK)/reports/synth_cells.txt $(FLIGHT_B_SYNTH_WORK)/reports/rtl_stamp.txt; \
	fi

# FLIGHT REVISION B PATCH PLAN
# The logic that changed between the flight layout's netlist and revision
# B's synthesis, mapped onto the spare cell types. The plan names every old
# net by its database name, and replaces the old plan only when its content
# differs, so that the layout stage runs again only then.
FLIGHT_B_INPUT ?= $(FLIGHT_RESULTS)
FLIGHT_B_INPUT_CHAINS ?= $(RESULTS)/scan_chains.tsv
FLIGHT_B_PLAN_DIR = $(BUILD)/flight_b/plan
FLIGHT_B_PLAN = $(FLIGHT_B_PLAN_DIR)/plan.tsv
FLIGHT_B_THREADS ?= 4
FLIGHT_B_WORK ?= $(BUILD)/flow-flight-b
FLIGHT_B_RESULTS = $(FLIGHT_B_WORK)/results
FLIGHT_B_REPORTS = $(FLIGHT_B_WORK)/reports
ORFS_FLIGHT_B = $(call orfs_in,$(FLIGHT_B_WORK),$(FLIGHT_B_RESULTS),$(FLIGHT_B_REPORTS),NUM_CORES=$(FLIGHT_B_THREADS))

# The -netlist, -derive and -stage targets take one step alone on the
# results that are there.
.PHONY: flight-b-plan flight-b-plan-derive
flight-b-plan: flight-b-synth
	@$(MAKE) --no-print-directory flight-b-plan-derive

flight-b-plan-derive:
	mkdir -p $(FLIGHT_B_PLAN_DIR)
	python3 scripts/eco_patch.py --old $(FLIGHT_B_INPUT)/6_final.v --new $(FLIGHT_B_SYNTH)/1_2_yosys.v \
	  $$(for library in $$($(ORFS_FLIGHT_B) print-TYP_LIB_FILES | sed -n 's/^TYP_LIB_FILES: //p'); do echo --liberty $$library; done) \
	  --chains $(FLIGHT_B_INPUT_CHAINS) --plan $(FLIGHT_B_PLAN).new --work $(FLIGHT_B_PLAN_DIR) \
	  2>&1 | tee $(FLIGHT_B_PLAN_DIR)/eco_patch.log; test $${PIPESTATUS[0]} = 0
	@if cmp -s $(FLIGHT_B_PLAN).new $(FLIGHT_B_PLAN); then \
	  rm $(FLIGHT_B_PLAN).new; echo "Flight revision B plan: $(FLIGHT_B_PLAN) is up to date"; \
	else \
	  mv $(FLIGHT_B_PLAN).new $(FLIGHT_B_PLAN); echo "Flight revision B plan: $(FLIGHT_B_PLAN) rewritten"; \
	fi

# FLIGHT REVISION B LAYOUT
# The plan applied to the flight layout by reconnection of spare cells, the
# new paths' hold and slew repaired with spare delay cells and buffers, and
# only the changed nets routed again on Metal1 to Metal5. Hold on the new
# paths is repaired to 0.05 ns and slew to 20% under the flight limit, the
# flight ECO's margins.
FLIGHT_B_HOLD_MARGIN = 0.05
FLIGHT_B_SLEW_MARGIN = 20
FLIGHT_B_SDC = $(FLIGHT_SDC)
FLIGHT_B_INPUTS = $(FLIGHT_B_INPUT)/6_final.odb $(FLIGHT_B_INPUT)/6_final.spef $(FLIGHT_B_PLAN) \
  $(CURDIR)/flow/eco_flight_b.tcl $(CURDIR)/flow/eco_extract.tcl $(CURDIR)/flow/spare_cells.tcl $(CURDIR)/flow/eco_route.tcl $(CURDIR)/flow/guards.tcl $(CURDIR)/flow/layer_rc.tcl \
  $(CURDIR)/flow/stage_report.tcl $(CURDIR)/flow/corner_parasitics.tcl $(CURDIR)/eco.mk $(FLIGHT_B_SDC)

.PHONY: eco-flight-b eco-flight-b-build eco-flight-b-stage check-eco-flight-b
eco-flight-b: eco-flight-b-build
	@if [ ! -f $(FLIGHT_B_CHECK_DIR)/summary.txt ] || \
	  [ -n "$$(find $(FLIGHT_B_RESULTS)/6_final.gds -newer $(FLIGHT_B_CHECK_DIR)/summary.txt 2>&1)" ]; then \
	  $(MAKE) --no-print-directory check-eco-flight-b || true; \
	fi
	@$(FLIGHT_B_CHECK_VERDICT)

eco-flight-b-build: flight-b-plan
	@$(MAKE) --no-print-directory eco-flight-b-stage

eco-flight-b-stage:
	@if [ -f $(FLIGHT_B_RESULTS)/6_final.gds ] && [ -z "$$(find $(FLIGHT_B_INPUTS) -newer $(FLIGHT_B_RESULTS)/6_final.gds 2>&1)" ]; then \
	  echo "Flight revision B ECO: $(FLIGHT_B_RESULTS)/6_final.gds is up to date"; \
	else \
	  set -e; rm -rf $(FLIGHT_B_WORK); mkdir -p $(FLIGHT_B_RESULTS) $(FLIGHT_B_REPORTS); \
	  FLIGHT_B_INPUT=$(FLIGHT_B_INPUT) FLIGHT_B_SDC="$(FLIGHT_B_SDC)" FLIGHT_B_PLAN=$(FLIGHT_B_PLAN) \
	    FLIGHT_B_CHAINS=$(FLIGHT_B_INPUT_CHAINS) FLIGHT_B_HOLD_MARGIN=$(FLIGHT_B_HOLD_MARGIN) \
	    FLIGHT_B_SLEW_MARGIN=$(FLIGHT_B_SLEW_MARGIN) FLIGHT_SLEW_LIMIT=$(FLIGHT_SLEW_LIMIT) \
	    $(ORFS_FLIGHT_B) run RUN_SCRIPT=$(CURDIR)/flow/eco_flight_b.tcl RUN_LOG_NAME_STEM=6_0_flight_b; \
	  test -f $(FLIGHT_B_RESULTS)/6_1_fill.odb; \
	  test -s $(FLIGHT_B_RESULTS)/scan_chains.tsv; \
	  $(ORFS_FLIGHT_B) do-6_report do-gds; \
	fi

# CHECK OF THE REVISION B LAYOUT
# Each mode alone at each corner, as the flight layout is checked.
FLIGHT_B_CHECK_DIR = $(FLIGHT_B_WORK)/check
FLIGHT_B_CHECK_VERDICT = test -s $(FLIGHT_B_CHECK_DIR)/summary.txt && ! grep -qv ' PASS$$' $(FLIGHT_B_CHECK_DIR)/summary.txt || \
  { echo "Flight revision B ECO check failed, see $(FLIGHT_B_CHECK_DIR)/summary.txt"; exit 1; }
check-eco-flight-b:
	$(call eco_layout_check,FLIGHT_B)
	@$(FLIGHT_B_CHECK_VERDICT)

# REVISION B ECO RECORD
# Spares used and left, their distance to the logic they serve, the nets
# rerouted and their layers, the timing of both layouts by mode and corner
# from their checks, and the chain lengths. The picture reads the record
# file, never the log.
FLIGHT_B_BEFORE_CHECK ?= $(FLIGHT_CHECK_DIR)/summary.txt
FLIGHT_B_RECORD = $(FLIGHT_B_REPORTS)/eco_record_b.txt
FLIGHT_B_RECORD_INPUTS = RECORD_FLIGHT_ODB=$(FLIGHT_B_INPUT)/6_final.odb RECORD_FLIGHT_CHAINS=$(FLIGHT_B_INPUT_CHAINS) \
  RECORD_FLIGHT_CHECK=$(FLIGHT_B_BEFORE_CHECK) RECORD_B_CHAINS=$(FLIGHT_B_RESULTS)/scan_chains.tsv \
  RECORD_B_CHECK=$(FLIGHT_B_CHECK_DIR)/summary.txt

.PHONY: eco-record-b eco-record-b-fault flight-b-image
eco-record-b: eco-flight-b
	@$(MAKE) --no-print-directory eco-record-b-write

.PHONY: eco-record-b-write
eco-record-b-write:
	mkdir -p $(FLIGHT_B_REPORTS)
	$(FLIGHT_B_RECORD_INPUTS) RECORD_B_ODB=$(FLIGHT_B_RESULTS)/6_final.odb RECORD_FILE=$(FLIGHT_B_RECORD) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/eco_record_b.tcl 2>&1 | tee $(FLIGHT_B_REPORTS)/eco_record_b.log; \
	  exit $${PIPESTATUS[0]}

# The record must stop on a revision B database that is not there, and
# remove the record file that an earlier run left.
eco-record-b-fault:
	@mkdir -p $(FLIGHT_B_REPORTS); \
	fault_record=$(FLIGHT_B_REPORTS)/eco_record_b_fault.txt; \
	touch $$fault_record; \
	if $(FLIGHT_B_RECORD_INPUTS) RECORD_B_ODB=$(FLIGHT_B_WORK)/missing.odb RECORD_FILE=$$fault_record \
	  openroad -no_init -no_splash -threads 1 -exit scripts/eco_record_b.tcl > $(FLIGHT_B_REPORTS)/eco_record_b_fault.log 2>&1; then \
	  echo "eco_record_b passed a missing revision B database"; exit 1; \
	elif ! grep -q '^FAIL: RECORD_B_ODB' $(FLIGHT_B_REPORTS)/eco_record_b_fault.log; then \
	  echo "eco_record_b failed, but not on the missing database (see $(FLIGHT_B_REPORTS)/eco_record_b_fault.log)"; exit 1; \
	elif [ -e $$fault_record ]; then \
	  echo "eco_record_b failed on the missing database but left $$fault_record"; exit 1; \
	else \
	  echo "eco_record_b failed on the missing revision B database and removed the old record, as it must"; \
	fi

# Revision B's layout with the spares that it uses and the nets that it
# rerouted, framed as the flight picture is
flight-b-image: eco-record-b
	FLIGHT_B_RESULTS=$(FLIGHT_B_RESULTS) FLIGHT_B_RECORD=$(FLIGHT_B_RECORD) FLIGHT_B_IMAGE=$(FLIGHT_B_REPORTS)/flight_b.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 1 -gui -exit flow/flight_b_image.tcl

# The stage must stop when a cell moves. The fault case moves one used
# spare by a site after the reconnection, in a work area of its own.
.PHONY: eco-flight-b-fault
eco-flight-b-fault:
	@fault_work=$(FLIGHT_B_WORK)-fault; rm -rf $$fault_work; mkdir -p $$fault_work/results $$fault_work/reports; \
	if FLIGHT_B_FAULT=move FLIGHT_B_INPUT=$(FLIGHT_B_INPUT) FLIGHT_B_SDC="$(FLIGHT_B_SDC)" FLIGHT_B_PLAN=$(FLIGHT_B_PLAN) \
	    FLIGHT_B_CHAINS=$(FLIGHT_B_INPUT_CHAINS) FLIGHT_B_HOLD_MARGIN=$(FLIGHT_B_HOLD_MARGIN) \
	    FLIGHT_B_SLEW_MARGIN=$(FLIGHT_B_SLEW_MARGIN) FLIGHT_SLEW_LIMIT=$(FLIGHT_SLEW_LIMIT) \
	    $(ORFS_FLIGHT_B) WORK_HOME=$$fault_work RESULTS_DIR=$$fault_work/results REPORTS_DIR=$$fault_work/reports \
	    LOG_DIR=$$fault_work/logs OBJECTS_DIR=$$fault_work/objects \
	    run RUN_SCRIPT=$(CURDIR)/flow/eco_flight_b.tcl RUN_LOG_NAME_STEM=6_0_flight_b_fault > $$fault_work/fault.log 2>&1 && \
	    [ -f $$fault_work/results/6_1_fill.odb ]; then \
	  echo "the revision B stage passed a moved cell"; exit 1; \
	elif ! grep -q 'instances changed: .* moved' $$fault_work/fault.log; then \
	  echo "the revision B stage failed, but not on the moved cell (see $$fault_work/fault.log)"; exit 1; \
	else \
	  echo "the revision B stage stopped on the moved cell, as it must"; \
	fi

# OWN CHECKS AND SIGN-OFF OF REVISION B
# The same scripts as on the flight layout, on revision B's database, its
# chain map and its patched RTL. 'make eco-flight-b-layout' builds the
# layout without judging it, so that the own checks run whatever the stage's
# check says.
FLIGHT_B_CONFIG = signoff/korhogo_acq_flight_b.toml
FLIGHT_B_SIGNOFF_OUT ?= $(BUILD)/signoff_flight_b
.PHONY: eco-flight-b-layout check-gds-flight-b check-floorplan-flight-b scan-sim-flight-b hold-share-flight-b \
  check-topmetal2-flight-b four-state-sim-flight-b clock-report-flight-b signoff-flight-b signoff-flight-b-checks
eco-flight-b-layout: eco-flight-layout
	@$(MAKE) --no-print-directory eco-flight-b-build

check-gds-flight-b:
	mkdir -p $(FLIGHT_B_REPORTS)
	klayout -b -r flow/check_gds.py -rd gds=$(FLIGHT_B_RESULTS)/6_final.gds -rd def_file=$(FLIGHT_B_RESULTS)/6_final.def -rd top=korhogo_acq \
	  -rd macros="$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')" \
	  2>&1 | tee $(FLIGHT_B_REPORTS)/check_gds.log; exit $${PIPESTATUS[0]}

check-floorplan-flight-b:
	mkdir -p $(FLIGHT_B_REPORTS)
	RESULTS_DIR=$(RESULTS) FLOORPLAN_ODB=$(FLIGHT_B_RESULTS)/6_final.odb FLOORPLAN_CHAINS=$(FLIGHT_B_RESULTS)/scan_chains.tsv \
	  FLOW_CONFIG=$(CURDIR)/flow/config.mk ACCUMULATOR_PLACEMENT=$(ACCUMULATOR_PLACEMENT) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLIGHT_B_REPORTS)/check_floorplan.log; \
	  exit $${PIPESTATUS[0]}

# Through all eight chains at the lengths that the ECO wrote
scan-sim-flight-b:
	mkdir -p $(FLIGHT_B_REPORTS)
	python3 scripts/scan_shift_sim.py --netlist $(FLIGHT_B_RESULTS)/6_final.v --map $(FLIGHT_B_RESULTS)/scan_chains.tsv \
	  --work $(FLIGHT_B_WORK)/scan_sim 2>&1 | tee $(FLIGHT_B_REPORTS)/scan_sim.log; exit $${PIPESTATUS[0]}

hold-share-flight-b:
	mkdir -p $(FLIGHT_B_REPORTS)
	HOLD_ODB=$(FLIGHT_B_RESULTS)/6_final.odb $(OPENROAD) scripts/hold_share.tcl 2>&1 | tee $(FLIGHT_B_REPORTS)/hold_share.log; \
	  exit $${PIPESTATUS[0]}

check-topmetal2-flight-b:
	mkdir -p $(FLIGHT_B_REPORTS)
	python3 scripts/check_topmetal2.py $(FLIGHT_B_RESULTS)/6_final.gds --top korhogo_acq 2>&1 | tee $(FLIGHT_B_REPORTS)/check_topmetal2.log; \
	  exit $${PIPESTATUS[0]}

# The reset simulation of the patched RTL
four-state-sim-flight-b: flight-b-source
	python3 scripts/four_state_sim.py --design $(FLIGHT_B_SOURCE)/design.json --work $(BUILD)/four_state_sim_flight_b

# Skew, offset, leads and tree transition from revision B's sign-off
# extraction, so this runs after the sign-off command.
clock-report-flight-b:
	mkdir -p $(FLIGHT_B_REPORTS)
	CLOCK_ODB=$(FLIGHT_B_RESULTS)/6_final.odb CLOCK_SDC=$(CURDIR)/constraints/func_flight.sdc \
	  CLOCK_SPEF_DIR=$(FLIGHT_B_SIGNOFF_OUT)/parasitics \
	  openroad -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl 2>&1 | tee $(FLIGHT_B_REPORTS)/clock_report.log; \
	  exit $${PIPESTATUS[0]}

# Every own check runs even when one before it fails, and the target fails
# if any did. signoff-flight-b-checks expects the flight layout built.
signoff-flight-b: eco-flight-layout
	@$(MAKE) --no-print-directory signoff-flight-b-checks

signoff-flight-b-checks:
	status=0; \
	$(MAKE) --no-print-directory eco-flight-b || status=1; \
	test -f $(FLIGHT_B_RESULTS)/6_final.odb || { echo "no revision B layout, see the stage's log"; exit 1; }; \
	$(MAKE) --no-print-directory check-gds-flight-b || status=1; \
	$(MAKE) --no-print-directory check-floorplan-flight-b || status=1; \
	$(MAKE) --no-print-directory scan-sim-flight-b || status=1; \
	$(MAKE) --no-print-directory hold-share-flight-b || status=1; \
	$(MAKE) --no-print-directory check-topmetal2-flight-b || status=1; \
	$(MAKE) --no-print-directory four-state-sim-flight-b || status=1; \
	$(MAKE) --no-print-directory eco-record-b-write || status=1; \
	signoff run $(FLIGHT_B_CONFIG) $(SIGNOFF_ARGS) -j 8 --out $(FLIGHT_B_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory clock-report-flight-b || status=1; \
	exit $$status
