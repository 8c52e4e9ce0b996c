# ---------------------------------------------------------------- BACK END

BACKEND_COMMON := $(FLOW_SETTINGS) flow/load.tcl $(FLOW_SDC)
CHECK_BUILD := $(FLOW_BUILD)/checks

.PHONY: scan cts clock-align global-route detail-route eco via-caps final gds backend
.PHONY: check-scan check-scan-bad check-reset check-reset-bad check-clocks check-clocks-bad
.PHONY: check-vt check-vt-bad check-layout own-checks own-checks-bad signoff

scan: $(FLOW_BUILD)/4_1_scan.odb
cts: $(FLOW_BUILD)/4_2_cts.odb
clock-align: $(FLOW_BUILD)/4_3_clock_align.odb
global-route: $(FLOW_BUILD)/5_1_grt.odb
detail-route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
via-caps: $(FLOW_BUILD)/5_4_via_caps.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
backend: gds

# STAGES
$(FLOW_BUILD)/4_1_scan.hash: $(FLOW_BUILD)/3_2_place_repair.odb FORCE
	$(call content_hash,$< $(BACKEND_COMMON) flow/scan.tcl)

$(FLOW_BUILD)/4_1_scan.odb: $(FLOW_BUILD)/4_1_scan.hash
	@rm -f $@
	$(call logged,$(OPENROAD) flow/scan.tcl,4_1_scan)
	@cat $(FLOW_BUILD)/scan.rpt

$(FLOW_BUILD)/4_2_cts.hash: $(FLOW_BUILD)/4_1_scan.odb FORCE
	$(call content_hash,$< $(BACKEND_COMMON) flow/cts.tcl flow/clock_balance.tcl,setup repair $(SETUP_REPAIR_TNS))

$(FLOW_BUILD)/4_2_cts.odb: $(FLOW_BUILD)/4_2_cts.hash
	@rm -f $@
	$(call logged,$(OPENROAD) flow/cts.tcl,4_2_cts)
	@cat $(FLOW_BUILD)/cts.rpt

$(FLOW_BUILD)/4_3_clock_align.hash: $(FLOW_BUILD)/4_2_cts.odb FORCE
	$(call content_hash,$< $(BACKEND_COMMON) flow/routing.tcl flow/clock_balance.tcl flow/clock_align.tcl)

$(FLOW_BUILD)/4_3_clock_align.odb: $(FLOW_BUILD)/4_3_clock_align.hash
	@rm -f $@
	$(call logged,$(OPENROAD) flow/clock_align.tcl,4_3_clock_align)
	@grep -E "^(alignment|core tree nets)" $(FLOW_BUILD)/4_3_clock_align.log

$(FLOW_BUILD)/5_1_grt.hash: $(FLOW_BUILD)/4_3_clock_align.odb FORCE
	$(call content_hash,$< $(BACKEND_COMMON) flow/routing.tcl flow/global_route.tcl,setup repair $(SETUP_REPAIR_TNS))

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_1_grt.hash
	@rm -f $@
	$(call logged,$(OPENROAD) flow/global_route.tcl,5_1_grt)
	@cat $(FLOW_BUILD)/global_route.rpt

$(FLOW_BUILD)/5_2_route.hash: $(FLOW_BUILD)/5_1_grt.odb FORCE
	$(call content_hash,$< $(BACKEND_COMMON) flow/detail_route.tcl,route iterations $(ROUTE_ITERATIONS))

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_2_route.hash
	@rm -f $@
	$(call logged,$(OPENROAD) flow/detail_route.tcl,5_2_route)
	@cat $(FLOW_BUILD)/detail_route.rpt

$(FLOW_BUILD)/5_3_eco.hash: $(FLOW_BUILD)/5_2_route.odb FORCE
	$(call content_hash,$< $(BACKEND_COMMON) flow/eco.tcl,setup repair $(SETUP_REPAIR_TNS) eco repair $(ECO_REPAIR) route iterations $(ROUTE_ITERATIONS))

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_3_eco.hash
	@rm -f $@
	$(call logged,$(OPENROAD) flow/eco.tcl,5_3_eco)
	@cat $(FLOW_BUILD)/eco.rpt

$(FLOW_BUILD)/5_4_via_caps.hash: $(FLOW_BUILD)/5_3_eco.odb FORCE
	$(call content_hash,$< flow/via_caps.py)

$(FLOW_BUILD)/5_4_via_caps.odb: $(FLOW_BUILD)/5_4_via_caps.hash
	@rm -f $@
	$(call logged,openroad -python -exit flow/via_caps.py,5_4_via_caps)
	@cat $(FLOW_BUILD)/via_caps.rpt

$(FLOW_BUILD)/6_final.hash: $(FLOW_BUILD)/5_4_via_caps.odb FORCE
	$(call content_hash,$< $(BACKEND_COMMON) flow/final.tcl)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.hash
	@rm -f $@
	$(call logged,$(OPENROAD) flow/final.tcl,6_final)

$(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.def: $(FLOW_BUILD)/6_final.odb

$(FLOW_BUILD)/6_final_gds.hash: $(FLOW_BUILD)/6_final.odb FORCE
	$(call content_hash,$(FLOW_BUILD)/6_final.def flow/stream.py)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final_gds.hash
	@rm -f $@
	$(call logged,$(PYTHON_EXE) flow/stream.py $(FLOW_BUILD),6_final_gds)

# CLOCK MAP
# Core clock sinks coloured by their arrival at global route, in 10 ps bins.
.PHONY: clock-map
clock-map: $(FLOW_BUILD)/5_1_grt.odb
	$(PYTHON_EXE) flow/clock_map.py $(FLOW_BUILD)/clock_sinks.tsv $(FLOW_BUILD)/clock_map.png

# IR SOURCES
# The bump points for the IR drop check follow the die, so they are written
# again from the final layout whenever the outline changes, and committed.
.PHONY: ir-sources
ir-sources: $(FLOW_BUILD)/6_final.odb
	SOURCES_DB=$< SOURCES_TOML=signoff/toe.sources.toml $(OPENROAD) flow/ir_sources.tcl

# OWN CHECKS
# Each check runs on the final layout, and once on a damaged input under
# tests/cases, where it must fail.
SIM_CELLS := $(CHECK_BUILD)/cells.v
SIM_MODELS := --model tb/models/ICGx1_ASAP7_75t_R.v --model tb/models/ICGx4_ASAP7_75t_SL.v --model tb/models/fakeram_256x128.v --model tb/models/fakeram_256x64.v

$(SIM_CELLS): checks/cells.tcl $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	yosys -q -l $(CHECK_BUILD)/cells.log -c checks/cells.tcl

check-scan: $(FLOW_BUILD)/6_final.v $(SIM_CELLS)
	python3 checks/scan_shift.py $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/scan_chains.txt $(CHECK_BUILD)/scan \
	  --cells $(SIM_CELLS) $(SIM_MODELS)

check-scan-bad: $(FLOW_BUILD)/6_final.v $(SIM_CELLS)
	@mkdir -p $(CHECK_BUILD)/scan_bad
	python3 tests/cases/scan_misorder.py $(FLOW_BUILD)/scan_chains.txt $(CHECK_BUILD)/scan_bad/scan_chains.txt
	@if python3 checks/scan_shift.py $(FLOW_BUILD)/6_final.v $(CHECK_BUILD)/scan_bad/scan_chains.txt $(CHECK_BUILD)/scan_bad \
	  --cells $(SIM_CELLS) $(SIM_MODELS) > $(CHECK_BUILD)/scan_bad/check.log 2>&1; then \
	  echo "the scan check passed a misordered chain"; exit 1; fi
	@grep "SCAN SHIFT FAIL" $(CHECK_BUILD)/scan_bad/check.log
	@echo "the scan check failed the misordered chain as it should"

check-reset: $(FLOW_BUILD)/6_final.v $(SIM_CELLS)
	python3 checks/reset_x.py $(FLOW_BUILD)/6_final.v $(CHECK_BUILD)/reset --cells $(SIM_CELLS) $(SIM_MODELS)

check-reset-bad: $(FLOW_BUILD)/6_final.v $(SIM_CELLS)
	@mkdir -p $(CHECK_BUILD)/reset_bad
	python3 tests/cases/reset_x_open.py $(FLOW_BUILD)/6_final.v $(CHECK_BUILD)/reset_bad/open.v
	@if python3 checks/reset_x.py $(CHECK_BUILD)/reset_bad/open.v $(CHECK_BUILD)/reset_bad --cells $(SIM_CELLS) $(SIM_MODELS) \
	  > $(CHECK_BUILD)/reset_bad/check.log 2>&1; then \
	  echo "the reset check passed an undriven output"; exit 1; fi
	@grep "RESET X FAIL" $(CHECK_BUILD)/reset_bad/check.log
	@echo "the reset check failed the undriven output as it should"

# Each mode and corner is timed in a session of its own.
CLOCK_RUNS := func:slow func:typical func:fast shift:slow shift:typical shift:fast
define clock_runs
	@failed=0; \
	for run in $(CLOCK_RUNS); do \
	  FINAL_DB=$(1) CLOCK_MODE=$${run%%:*} CLOCK_CORNER=$${run##*:} $(OPENROAD) checks/clock_tree.tcl \
	    > $(2)/clock_$${run%%:*}_$${run##*:}.log 2>&1 || failed=1; \
	  grep "CLOCK TREE" $(2)/clock_$${run%%:*}_$${run##*:}.log || echo "CLOCK TREE FAIL ($$run): no verdict"; \
	done; \
	exit $$failed
endef

check-clocks: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(CHECK_BUILD)
	$(call clock_runs,$(FLOW_BUILD)/6_final.odb,$(CHECK_BUILD))

check-clocks-bad: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(CHECK_BUILD)/clocks_bad
	$(OPENROAD) tests/cases/clock_late_sram.tcl > $(CHECK_BUILD)/clocks_bad/damage.log 2>&1 || { tail -n 20 $(CHECK_BUILD)/clocks_bad/damage.log; exit 1; }
	@if FINAL_DB=$(CHECK_BUILD)/clocks_bad/damaged.odb CLOCK_MODE=func CLOCK_CORNER=slow $(OPENROAD) checks/clock_tree.tcl \
	  > $(CHECK_BUILD)/clocks_bad/check.log 2>&1; then \
	  echo "the clock check passed a late SRAM clock"; exit 1; fi
	@grep "CLOCK TREE FAIL" $(CHECK_BUILD)/clocks_bad/check.log
	@echo "the clock check failed the late SRAM clock as it should"

check-vt: $(FLOW_BUILD)/6_final.odb
	FINAL_DB=$(FLOW_BUILD)/6_final.odb $(OPENROAD) checks/vt_share.tcl

check-vt-bad: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(CHECK_BUILD)/vt_bad
	$(OPENROAD) tests/cases/vt_all_slvt.tcl > $(CHECK_BUILD)/vt_bad/damage.log 2>&1 || { tail -n 20 $(CHECK_BUILD)/vt_bad/damage.log; exit 1; }
	@if FINAL_DB=$(CHECK_BUILD)/vt_bad/damaged.odb $(OPENROAD) checks/vt_share.tcl > $(CHECK_BUILD)/vt_bad/check.log 2>&1; then \
	  echo "the Vt check passed an all-SLVT layout"; exit 1; fi
	@grep "VT SHARE FAIL" $(CHECK_BUILD)/vt_bad/check.log
	@echo "the Vt check failed the all-SLVT layout as it should"

# The floorplan check reads the final layout for pins, macros and layers.
check-layout: $(FLOW_BUILD)/6_final.odb
	PLACED_DB=$(FLOW_BUILD)/6_final.odb $(OPENROAD) checks/floorplan_check.tcl

own-checks: check-scan check-reset check-clocks check-vt check-layout
own-checks-bad: check-scan-bad check-reset-bad check-clocks-bad check-vt-bad

# SIGN-OFF
# Every stage is rebuilt as its inputs require, then sign-off and the own
# checks all run, and the target fails if any of them failed.
signoff: gds
	@failed=0; \
	signoff run signoff/toe.toml || failed=1; \
	for check in check-scan check-reset check-clocks check-vt check-layout; do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check failed"; failed=1; }; \
	done; \
	exit $$failed

# HAND-OFF VIEWS
# GDS, netlist, LEF, the SDC of each mode, a SPEF for each corner and a
# Liberty view for each mode and corner, written from the final layout. Each
# view comes from a session of its own.
HANDOFF_DIR := $(FLOW_BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/toe_$(mode)_$(corner).lib))

.PHONY: handoff
handoff: $(FLOW_BUILD)/6_final.gds $(HANDOFF_VIEWS)
	cp $(FLOW_BUILD)/6_final.gds $(HANDOFF_DIR)/toe.gds
	@ls $(HANDOFF_DIR)

$(HANDOFF_DIR)/handoff.hash: $(FLOW_BUILD)/6_final.odb FORCE
	$(call content_hash,$< flow/handoff.tcl $(addprefix constraints/,$(addsuffix .sdc,$(HANDOFF_MODES))))

$(HANDOFF_DIR)/toe_%.lib: $(HANDOFF_DIR)/handoff.hash
	HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) flow/handoff.tcl > $(HANDOFF_DIR)/$*.log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/$*.log; exit 1; }
