# HAND-OFF VIEWS
# Each revision's views are written from its final layout into a folder of
# its own, and every view is read back in a fresh session.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_BASE_RESULTS ?= $(FINAL)
VIEWS_FLIGHT_RESULTS ?= $(BUILD)/flow-flight/results
VIEWS_FLIGHT_B_RESULTS ?= $(BUILD)/flow-flight-b/results
VIEWS_BASE_SDC = $(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/shift.sdc
VIEWS_FLIGHT_SDC = $(CURDIR)/constraints/func_flight.sdc $(CURDIR)/constraints/shift_flight.sdc
VIEWS_CORNERS = slow typ fast
VIEWS_THREADS ?= 1
VIEWS_OPENROAD = VIEWS_MACROS="$(VIEWS_MACROS)" openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
VIEWS_SCRIPTS = $(CURDIR)/scripts/views_session.tcl $(CURDIR)/flow/corner_parasitics.tcl

# The mode is the SDC file's name up to the first underscore (func_flight.sdc
# is mode func).
view_mode = $(firstword $(subst _, ,$(basename $(notdir $(1)))))

.PHONY: views views-base views-flight views-flight-b views-base-files views-flight-files views-flight-b-files views-fault

views: views-base views-flight views-flight-b

# ONE MODE
# $(1) revision, $(2) results folder, $(3) the project's SDC of the mode,
# $(4) the mode. Each corner gets its own hand-off SDC, written in a session
# with that corner alone, because the port delays carry the clock arrivals of
# the corner.
define mode_views
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/korhogo_acq_$(4)_$(corner).sdc): \
  $(VIEWS_DIR)/$(1)/korhogo_acq_$(4)_%.sdc: $(3) $(2)/6_final.odb $(2)/6_final.spef $(CURDIR)/scripts/views_sdc.tcl $(VIEWS_SCRIPTS)
	mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_DIR)/work/$(1)/sdc_$(4)_$$*
	VIEWS_ODB=$(2)/6_final.odb VIEWS_SPEF=$(2)/6_final.spef VIEWS_SDC=$(3) VIEWS_MODE=$(4) \
	  VIEWS_CORNER=$$* VIEWS_OUT=$$@ VIEWS_SCRATCH=$(VIEWS_DIR)/work/$(1)/sdc_$(4)_$$* \
	  $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/work/$(1)/sdc_$(4)_$$*.log; \
	  status=$$$${PIPESTATUS[0]}; rm -f $(VIEWS_DIR)/work/$(1)/sdc_$(4)_$$*/*.spef; exit $$$$status

# The timing models are written from the hand-off SDC without its driving cells.
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/work/$(1)/model_$(4)_$(corner).sdc): \
  $(VIEWS_DIR)/work/$(1)/model_$(4)_%.sdc: $(VIEWS_DIR)/$(1)/korhogo_acq_$(4)_%.sdc
	grep -v '^set_driving_cell' $$< > $$@

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/korhogo_acq_$(4)_$(corner).lib): \
  $(VIEWS_DIR)/$(1)/korhogo_acq_$(4)_%.lib: $(VIEWS_DIR)/work/$(1)/model_$(4)_%.sdc $(2)/6_final.odb $(2)/6_final.spef \
  $(CURDIR)/scripts/views_liberty.tcl $(VIEWS_SCRIPTS)
	mkdir -p $(VIEWS_DIR)/work/$(1)/liberty_$(4)_$$*
	VIEWS_ODB=$(2)/6_final.odb VIEWS_SPEF=$(2)/6_final.spef VIEWS_MODEL_SDC=$$< VIEWS_MODE=$(4) \
	  VIEWS_CORNER=$$* VIEWS_OUT=$$@ VIEWS_SCRATCH=$(VIEWS_DIR)/work/$(1)/liberty_$(4)_$$* \
	  $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_liberty.tcl 2>&1 | tee $(VIEWS_DIR)/work/$(1)/liberty_$(4)_$$*.log; \
	  status=$$$${PIPESTATUS[0]}; rm -f $(VIEWS_DIR)/work/$(1)/liberty_$(4)_$$*/*.spef; exit $$$$status

# Each hand-off SDC alone against the project's, on the netlist and the SPEF
# view of its corner
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/work/$(1)/check_$(4)_$(corner).ok): \
  $(VIEWS_DIR)/work/$(1)/check_$(4)_%.ok: $(VIEWS_DIR)/$(1)/korhogo_acq_$(4)_%.sdc $(VIEWS_DIR)/$(1)/korhogo_acq.v \
  $(VIEWS_DIR)/$(1)/spef/%.spef $(CURDIR)/scripts/views_check_timing.tcl $(VIEWS_SCRIPTS)
	VIEWS_NETLIST=$(VIEWS_DIR)/$(1)/korhogo_acq.v VIEWS_SPEF_VIEW=$(VIEWS_DIR)/$(1)/spef/$$*.spef \
	  VIEWS_HANDOFF_SDC=$(VIEWS_DIR)/$(1)/korhogo_acq_$(4)_$$*.sdc VIEWS_PROJECT_SDC=$(3) \
	  VIEWS_ANNOTATION=$(VIEWS_DIR)/work/$(1)/sdc_$(4)_$$*/annotation.txt VIEWS_CORNER=$$* \
	  VIEWS_SCRATCH=$(VIEWS_DIR)/work/$(1)/check_$(4)_$$* \
	  $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_check_timing.tcl 2>&1 | tee $(VIEWS_DIR)/work/$(1)/check_$(4)_$$*.log; \
	  exit $$$${PIPESTATUS[0]}
	touch $$@
endef

# ONE REVISION
# $(1) revision, $(2) results folder, $(3) the project's SDC files, the main
# mode first, $(4) the target that builds the revision's layout. The files
# are made by a second make, which starts once that target has finished, so
# that it sees the layout's new dates.
define revision_views
views-$(1): $(4)
	@$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) views-$(1)-files

views-$(1)-files: $(VIEWS_DIR)/$(1)/korhogo_acq.gds $(VIEWS_DIR)/work/$(1)/read_back.ok \
  $(foreach sdc,$(3),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/work/$(1)/check_$(call view_mode,$(sdc))_$(corner).ok)) \
  $(VIEWS_DIR)/work/$(1)/clock_offset.txt
	@ls -l $(VIEWS_DIR)/$(1) $(VIEWS_DIR)/$(1)/spef
	@cat $(VIEWS_DIR)/work/$(1)/keepout.txt $(VIEWS_DIR)/work/$(1)/clock_offset.txt

$(VIEWS_DIR)/$(1)/korhogo_acq.gds: $(2)/6_final.gds
	mkdir -p $(VIEWS_DIR)/$(1)
	cp $$< $$@
	cmp $$< $$@

$(VIEWS_DIR)/$(1)/korhogo_acq.lef $(VIEWS_DIR)/$(1)/korhogo_acq.v $(VIEWS_DIR)/work/$(1)/layout.txt \
  $(VIEWS_DIR)/work/$(1)/keepout.txt &: $(2)/6_final.odb $(CURDIR)/scripts/views_layout.tcl $(VIEWS_SCRIPTS)
	mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_DIR)/work/$(1)
	VIEWS_ODB=$(2)/6_final.odb VIEWS_LEF=$(VIEWS_DIR)/$(1)/korhogo_acq.lef VIEWS_NETLIST=$(VIEWS_DIR)/$(1)/korhogo_acq.v \
	  VIEWS_FACTS=$(VIEWS_DIR)/work/$(1)/layout.txt VIEWS_KEEPOUT=$(VIEWS_DIR)/work/$(1)/keepout.txt \
	  $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_layout.tcl 2>&1 | tee $(VIEWS_DIR)/work/$(1)/layout.log; \
	  exit $$$${PIPESTATUS[0]}

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/spef/$(corner).spef) &: $(2)/6_final.spef $(CURDIR)/flow/corner_parasitics.tcl
	mkdir -p $(VIEWS_DIR)/$(1)/spef
	CORNER_SPEF=$(2)/6_final.spef CORNER_SPEF_DIR=$(VIEWS_DIR)/$(1)/spef CORNERS= \
	  openroad -no_init -no_splash -threads 1 -exit $(CURDIR)/flow/corner_parasitics.tcl

$(VIEWS_DIR)/work/$(1)/read_back.ok: $(VIEWS_DIR)/$(1)/korhogo_acq.lef $(VIEWS_DIR)/work/$(1)/layout.txt \
  $(foreach sdc,$(3),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/korhogo_acq_$(call view_mode,$(sdc))_$(corner).lib)) \
  $(CURDIR)/scripts/views_read_back.tcl $(VIEWS_SCRIPTS)
	VIEWS_LEF=$(VIEWS_DIR)/$(1)/korhogo_acq.lef VIEWS_FACTS=$(VIEWS_DIR)/work/$(1)/layout.txt \
	  VIEWS_LIBERTY="$(foreach sdc,$(3),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/korhogo_acq_$(call view_mode,$(sdc))_$(corner).lib))" \
	  $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_read_back.tcl 2>&1 | tee $(VIEWS_DIR)/work/$(1)/read_back.log; \
	  exit $$$${PIPESTATUS[0]}
	touch $$@

# The offset between clk and aclk that the block takes, for the integration
# notes, from the main mode
$(VIEWS_DIR)/work/$(1)/clock_offset.txt: $(2)/6_final.odb $(2)/6_final.spef $(firstword $(3)) \
  $(CURDIR)/scripts/views_clock_offset.tcl $(VIEWS_SCRIPTS)
	mkdir -p $(VIEWS_DIR)/work/$(1)
	VIEWS_ODB=$(2)/6_final.odb VIEWS_SPEF=$(2)/6_final.spef VIEWS_SDC=$(firstword $(3)) VIEWS_OUT=$$@ \
	  VIEWS_SCRATCH=$(VIEWS_DIR)/work/$(1)/clock_offset \
	  $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_clock_offset.tcl 2>&1 | tee $(VIEWS_DIR)/work/$(1)/clock_offset.log; \
	  exit $$$${PIPESTATUS[0]}

$(foreach sdc,$(3),$(eval $(call mode_views,$(1),$(2),$(sdc),$(call view_mode,$(sdc)))))
endef

$(eval $(call revision_views,base,$(VIEWS_BASE_RESULTS),$(VIEWS_BASE_SDC),eco))
$(eval $(call revision_views,flight,$(VIEWS_FLIGHT_RESULTS),$(VIEWS_FLIGHT_SDC),eco-flight))
# Revision B keeps the flight revision's constraints
$(eval $(call revision_views,flight-b,$(VIEWS_FLIGHT_B_RESULTS),$(VIEWS_FLIGHT_SDC),eco-flight-b))

# BROKEN VIEWS
# Each read-back must fail on a copy of a base view with one fault: a LEF
# without the pin adc_valid, a LEF that obstructs the whole outline on
# Metal1 to Metal3 again, a LEF without the block's Metal4 shapes over the
# keep-out, a Liberty model cut short, a SPEF whose first net names an index
# that its name map lacks, a hand-off SDC with another number for the
# adc_data[0] budget, one that names a port the design lacks, and the slow
# corner's hand-off SDC timed at the fast corner.
VIEWS_FAULT = $(VIEWS_DIR)/work/fault
views_expect_failure = if $(2) > $(VIEWS_FAULT)/$(1).log 2>&1; then \
	  echo "views check passed the broken $(1)"; exit 1; \
	else \
	  echo "views check failed on the broken $(1), as it must: $$(grep -m1 -E 'FAIL|Error' $(VIEWS_FAULT)/$(1).log)"; \
	fi
views_timing_check = VIEWS_NETLIST=$(VIEWS_DIR)/base/korhogo_acq.v VIEWS_SPEF_VIEW=$(1) VIEWS_HANDOFF_SDC=$(2) \
	  VIEWS_PROJECT_SDC=$(CURDIR)/constraints/func.sdc VIEWS_ANNOTATION=$(VIEWS_DIR)/work/base/sdc_func_$(4)/annotation.txt \
	  VIEWS_CORNER=$(4) VIEWS_SCRATCH=$(VIEWS_FAULT)/$(3) $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_check_timing.tcl

views-fault: views-base
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)
	awk '/^  PIN adc_valid$$/ {skip = 1} !skip {print} /^  END adc_valid$$/ {skip = 0}' \
	  $(VIEWS_DIR)/base/korhogo_acq.lef > $(VIEWS_FAULT)/pin.lef
	awk '/^  SIZE / {width = $$2; height = $$4} {print} /^  OBS$$/ {obstructions = 1} \
	  obstructions && /^    LAYER Metal[123] ;$$/ {print "     RECT  0 0 " width " " height " ;"}' \
	  $(VIEWS_DIR)/base/korhogo_acq.lef > $(VIEWS_FAULT)/keepout_closed.lef
	awk '/^  SIZE / {height = $$4} /^  OBS$$/ {obstructions = 1} obstructions && /^    LAYER / {layer = $$2} \
	  layer == "Metal4" && $$1 == "RECT" && $$3 > 0 && $$5 < height {next} {print}' \
	  $(VIEWS_DIR)/base/korhogo_acq.lef > $(VIEWS_FAULT)/keepout_shapes.lef
	head -n 2000 $(VIEWS_DIR)/base/korhogo_acq_func_slow.lib > $(VIEWS_FAULT)/korhogo_acq_func_slow.lib
	sed -E '0,/^\*D_NET \*[0-9]+/s//*D_NET *99999999/' \
	  $(VIEWS_DIR)/base/spef/slow.spef > $(VIEWS_FAULT)/net.spef
	sed -E '/-max .*adc_data\[0\]\}/s/^set_input_delay [-0-9.]+/set_input_delay 6.0000/' \
	  $(VIEWS_DIR)/base/korhogo_acq_func_slow.sdc > $(VIEWS_FAULT)/budget.sdc
	sed 's/adc_valid/adc_valld/' $(VIEWS_DIR)/base/korhogo_acq_func_slow.sdc > $(VIEWS_FAULT)/port.sdc
	@$(call views_expect_failure,lef,VIEWS_LEF=$(VIEWS_FAULT)/pin.lef VIEWS_FACTS=$(VIEWS_DIR)/work/base/layout.txt \
	  VIEWS_LIBERTY=$(VIEWS_DIR)/base/korhogo_acq_func_slow.lib $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_read_back.tcl)
	@$(call views_expect_failure,keepout_closed,VIEWS_LEF=$(VIEWS_FAULT)/keepout_closed.lef VIEWS_FACTS=$(VIEWS_DIR)/work/base/layout.txt \
	  VIEWS_LIBERTY=$(VIEWS_DIR)/base/korhogo_acq_func_slow.lib $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_read_back.tcl)
	@$(call views_expect_failure,keepout_shapes,VIEWS_LEF=$(VIEWS_FAULT)/keepout_shapes.lef VIEWS_FACTS=$(VIEWS_DIR)/work/base/layout.txt \
	  VIEWS_LIBERTY=$(VIEWS_DIR)/base/korhogo_acq_func_slow.lib $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_read_back.tcl)
	@$(call views_expect_failure,liberty,VIEWS_LEF=$(VIEWS_DIR)/base/korhogo_acq.lef VIEWS_FACTS=$(VIEWS_DIR)/work/base/layout.txt \
	  VIEWS_LIBERTY=$(VIEWS_FAULT)/korhogo_acq_func_slow.lib $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_read_back.tcl)
	@$(call views_expect_failure,spef,$(call views_timing_check,$(VIEWS_FAULT)/net.spef,$(VIEWS_DIR)/base/korhogo_acq_func_slow.sdc,net,slow))
	@$(call views_expect_failure,sdc_budget,$(call views_timing_check,$(VIEWS_DIR)/base/spef/slow.spef,$(VIEWS_FAULT)/budget.sdc,budget,slow))
	@$(call views_expect_failure,sdc_port,$(call views_timing_check,$(VIEWS_DIR)/base/spef/slow.spef,$(VIEWS_FAULT)/port.sdc,port,slow))
	@$(call views_expect_failure,sdc_corner,$(call views_timing_check,$(VIEWS_DIR)/base/spef/fast.spef,$(VIEWS_DIR)/base/korhogo_acq_func_slow.sdc,corner,fast))
