# POWER ESTIMATE
# The workload test runs on the stage's own netlist in Verilator, and its
# activity is read onto the stage's database at the typical corner: Steiner
# estimates after the tree (cts), global-route estimates (grt), or the
# extraction of the final layout (final).
POWER_STAGE ?= cts
POWER_RESULTS ?= $(if $(filter final,$(POWER_STAGE)),$(FINAL),$(RESULTS))
POWER_DIR ?= $(BUILD)/power_estimate/$(POWER_STAGE)
POWER_THREADS ?= 4
power_database = $(POWER_RESULTS)/$(if $(filter cts,$(1)),4_cts,$(if $(filter grt,$(1)),5_1_grt,6_final)).odb
POWER_ODB ?= $(call power_database,$(POWER_STAGE))
POWER_ACTIVITY ?= $(POWER_DIR)/activity.tsv
# At least this share of the driven nets must have a simulated driver.
POWER_MIN_COVER = 0.9
POWER_SOURCES = $(CURDIR)/scripts/power_activity.py $(CURDIR)/scripts/power_cells.v $(CURDIR)/scripts/power_bench.sv \
  $(CURDIR)/tb/korhogo_tb.sv $(CURDIR)/tb/korhogo_tb_tests.svh $(CURDIR)/model/korhogo_model.sv
POWER_RUN = POWER_STAGE=$(POWER_STAGE) POWER_DIR=$(POWER_DIR) POWER_ODB=$(POWER_ODB) \
  POWER_SPEF=$(POWER_RESULTS)/6_final.spef POWER_SDC=$(CURDIR)/constraints/func.sdc POWER_MIN_COVER=$(POWER_MIN_COVER) \
  PLATFORM_DIR="$$($(ORFS) print-PLATFORM_DIR | sed -n 's/^PLATFORM_DIR: //p')" \
  POWER_LIBERTY="$$($(ORFS) print-TYP_LIB_FILES | sed -n 's/^TYP_LIB_FILES: //p')" \
  openroad -no_init -no_splash -threads $(POWER_THREADS) -exit $(CURDIR)/flow/power_estimate.tcl

.PHONY: power-estimate power-compare power-estimate-fault power-compare-fault

$(POWER_DIR)/netlist.v: $(POWER_ODB) $(CURDIR)/scripts/power_netlist.tcl
	mkdir -p $(POWER_DIR)
	POWER_ODB=$(POWER_ODB) POWER_NETLIST=$@ openroad -no_init -no_splash -threads 1 -exit scripts/power_netlist.tcl \
	  > $(POWER_DIR)/netlist.log 2>&1 || { echo "netlist of $(POWER_ODB) not written, see $(POWER_DIR)/netlist.log"; exit 1; }

$(POWER_DIR)/activity.tsv: $(POWER_DIR)/netlist.v $(POWER_SOURCES)
	python3 scripts/power_activity.py --netlist $< --work $(POWER_DIR)/sim --saif $(POWER_DIR)/workload.saif \
	  --table $@ --threads $(POWER_THREADS)

power-estimate: $(POWER_ACTIVITY)
	mkdir -p $(POWER_DIR)
	POWER_ACTIVITY=$(POWER_ACTIVITY) $(POWER_RUN) 2>&1 | tee $(POWER_DIR)/estimate.log; exit $${PIPESTATUS[0]}
	@cat $(POWER_DIR)/power.rpt

# The final layout's estimate against sign-off's per-instance power of the
# same layout, grouped the estimate's way
POWER_REFERENCE ?= $(SIGNOFF_OUT)/power/instances.tsv
power-compare:
	@test "$(POWER_STAGE)" = final || { echo "power-compare reads the final layout, give POWER_STAGE=final"; exit 1; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-estimate
	python3 scripts/power_compare.py --estimate $(POWER_DIR)/instances.tsv --reference $(POWER_REFERENCE)

# The estimate must stop on a missing activity file and on a table that
# lacks half of its rows, on the stage's own database.
power-estimate-fault: $(POWER_ACTIVITY)
	mkdir -p $(POWER_DIR)/fault
	@if POWER_ACTIVITY=$(POWER_DIR)/fault/missing.tsv $(POWER_RUN) > $(POWER_DIR)/fault/missing.log 2>&1; then \
	  echo "power estimate passed without an activity file"; exit 1; \
	fi; \
	grep -q 'POWER_ACTIVITY file .* is missing' $(POWER_DIR)/fault/missing.log || \
	  { echo "power estimate failed, but not on the missing activity file"; exit 1; }; \
	echo "power estimate failed on the missing activity file, as it must"
	head -n $$(( $$(wc -l < $(POWER_ACTIVITY)) / 2 )) $(POWER_ACTIVITY) > $(POWER_DIR)/fault/half.tsv
	@if POWER_ACTIVITY=$(POWER_DIR)/fault/half.tsv $(POWER_RUN) > $(POWER_DIR)/fault/half.log 2>&1; then \
	  echo "power estimate passed half an activity table"; exit 1; \
	fi; \
	grep -q 'activity covers .* under' $(POWER_DIR)/fault/half.log || \
	  { echo "power estimate failed, but not on the activity cover"; exit 1; }; \
	echo "power estimate failed on half an activity table, as it must"

# The comparison must fail on the same tables once its bar is out of reach.
power-compare-fault:
	@if python3 scripts/power_compare.py --estimate $(POWER_DIR)/instances.tsv --reference $(POWER_REFERENCE) \
	  --tolerance 0.001 > $(POWER_DIR)/compare_fault.log 2>&1; then \
	  echo "power comparison passed a 0.1% bar"; exit 1; \
	fi; \
	grep -q 'POWER COMPARE FAIL: total differs' $(POWER_DIR)/compare_fault.log || \
	  { echo "power comparison failed, but not on the total"; exit 1; }; \
	echo "power comparison failed on a 0.1% bar, as it must"
