SHELL := /bin/bash
.DEFAULT_GOAL := flow

# ---------------------------------------------------------------- FLOW

include flow/config.mk
export FLOW_BUILD FLOW_THREADS RTL_FILES FLOW_SDC PLACE_TIMING_DRIVEN SETUP_REPAIR_TNS ROUTE_ITERATIONS ECO_REPAIR

OPENROAD := openroad -no_init -exit
FLOW_SETTINGS := flow/settings.tcl

# A stage runs again when the content of its inputs changes. Each hash file
# is rewritten only when the sha256 of those inputs differs from the last run.
define content_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

# Runs a tool with its log in the build folder, and shows the end of the log
# when it fails.
define logged
	@echo "$(2)"
	@$(1) > $(FLOW_BUILD)/$(2).log 2>&1 || { tail -n 30 $(FLOW_BUILD)/$(2).log; exit 1; }
endef

.PHONY: flow synth floorplan tapcell pdn place place-repair ci-flow check-floorplan check-floorplan-bad early clean-flow FORCE
FORCE:

flow: place
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
tapcell: $(FLOW_BUILD)/2_2_tapcell.odb
pdn: $(FLOW_BUILD)/2_3_pdn.odb
place: $(FLOW_BUILD)/3_1_place_global.odb
place-repair: $(FLOW_BUILD)/3_2_place_repair.odb

$(FLOW_BUILD)/1_synth.hash: FORCE
	$(call content_hash,$(RTL_FILES) $(FLOW_SETTINGS) flow/synth.tcl,$(RTL_FILES))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.hash
	@rm -f $@
	$(call logged,yosys -c flow/synth.tcl,1_synth)
	@cat $(FLOW_BUILD)/1_synth_units.rpt

$(FLOW_BUILD)/2_1_floorplan.hash: $(FLOW_BUILD)/1_synth.v FORCE
	$(call content_hash,$< $(FLOW_SETTINGS) flow/floorplan.tcl)

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/2_1_floorplan.hash
	@rm -f $@
	$(call logged,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan)
	@cat $(FLOW_BUILD)/2_1_floorplan.rpt

$(FLOW_BUILD)/2_2_tapcell.hash: $(FLOW_BUILD)/2_1_floorplan.odb FORCE
	$(call content_hash,$< $(FLOW_SETTINGS) flow/tapcell.tcl)

$(FLOW_BUILD)/2_2_tapcell.odb: $(FLOW_BUILD)/2_2_tapcell.hash
	@rm -f $@
	$(call logged,$(OPENROAD) flow/tapcell.tcl,2_2_tapcell)

$(FLOW_BUILD)/2_3_pdn.hash: $(FLOW_BUILD)/2_2_tapcell.odb FORCE
	$(call content_hash,$< $(FLOW_SETTINGS) flow/pdn.tcl)

$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/2_3_pdn.hash
	@rm -f $@
	$(call logged,$(OPENROAD) flow/pdn.tcl,2_3_pdn)

$(FLOW_BUILD)/3_1_place_global.hash: $(FLOW_BUILD)/2_3_pdn.odb FORCE
	$(call content_hash,$< $(FLOW_SETTINGS) flow/place.tcl $(FLOW_SDC),timing driven $(PLACE_TIMING_DRIVEN))

$(FLOW_BUILD)/3_1_place_global.odb: $(FLOW_BUILD)/3_1_place_global.hash
	@rm -f $@
	$(call logged,$(OPENROAD) flow/place.tcl,3_1_place_global)
	@cat $(FLOW_BUILD)/3_1_place_global.rpt

$(FLOW_BUILD)/3_2_place_repair.hash: $(FLOW_BUILD)/3_1_place_global.odb FORCE
	$(call content_hash,$< $(FLOW_SETTINGS) flow/place_repair.tcl $(FLOW_SDC))

$(FLOW_BUILD)/3_2_place_repair.odb: $(FLOW_BUILD)/3_2_place_repair.hash
	@rm -f $@
	$(call logged,$(OPENROAD) flow/place_repair.tcl,3_2_place_repair)
	@cat $(FLOW_BUILD)/3_2_place_repair.rpt

check-floorplan: $(FLOW_BUILD)/3_1_place_global.odb
	$(OPENROAD) checks/floorplan_check.tcl

# The damaged copy of the placed design must fail the floorplan check.
check-floorplan-bad: $(FLOW_BUILD)/3_1_place_global.odb
	@mkdir -p $(FLOW_BUILD)/cases
	$(OPENROAD) tests/cases/floorplan_damage.tcl > $(FLOW_BUILD)/cases/damage.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/cases/damage.log; exit 1; }
	@if PLACED_DB=$(FLOW_BUILD)/cases/damaged.odb $(OPENROAD) checks/floorplan_check.tcl > $(FLOW_BUILD)/cases/check.log 2>&1; then \
	  echo "floorplan check passed a damaged design"; exit 1; fi
	@grep -q "FLOORPLAN CHECK FAIL" $(FLOW_BUILD)/cases/check.log || { tail -n 20 $(FLOW_BUILD)/cases/check.log; exit 1; }
	@grep -E "^fail" $(FLOW_BUILD)/cases/check.log
	@echo "floorplan check failed the damaged design as it should"

early: $(FLOW_BUILD)/3_1_place_global.odb
	signoff run signoff/toe.toml --early $(FLOW_BUILD)/3_1_place_global.odb

# CI places without the timing loop of the placer, which takes most of an
# hour at this size. The checks below do not depend on it.
ci-flow: PLACE_TIMING_DRIVEN := 0
ci-flow: place check-floorplan check-floorplan-bad early

clean-flow:
	rm -rf $(FLOW_BUILD)
include flow/backend.mk

# ---------------------------------------------------------------- CHECKS

.PHONY: ci model unit
ci:
	@bash scripts/ci.sh

unit:
	@for runner in tests/unit/run_*.sh; do bash $$runner || exit 1; done

MODEL_BUILD := build/murphi
model:
	@bash murphi/run.sh $(MODEL_BUILD)
