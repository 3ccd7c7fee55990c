# Project analyses across both levels: flat timing with laypnr, shift IR from
# a poppy simulation and laypnr's power grid analysis, and the SLVT share.

# STAGE names the layout stage analyzed: final once both levels are routed,
# an earlier one (place) before.
STAGE ?= final
ANALYSIS_DIR = build/analysis/$(STAGE)
# "final" names each level's signed-off database, as its settings say
# (signoff_stage): the top's ECO stage and the slice's final stage.
SIGNOFF_STAGE_cqm_slice := final
SIGNOFF_STAGE_braintree_cqm := eco
checked_stage = $(if $(filter final,$(STAGE)),$(SIGNOFF_STAGE_$(1)),$(STAGE))
ANALYSIS_FAULT_DIR = $(ANALYSIS_DIR)/fault
ANALYSIS_TIMEOUT ?= 1800
ANALYSIS_LAYPNR := laypnr -threads 4 -no_splash -exit
ANALYSIS_ENV = LAYOUT_TOOL="$(ANALYSIS_LAYPNR)" ANALYSIS_TIMEOUT=$(ANALYSIS_TIMEOUT)

# NETLISTS AND PARASITICS
# Each level's netlist is written from the stage's DEF. Its parasitics are
# the extracted ones at final and estimated from the placement before. The
# DEF is not a prerequisite, so that no layout stage is ever rebuilt from
# here: the recipe always runs, and writes only when the DEF is newer.
define analysis_netlist
$(ANALYSIS_DIR)/netlist/$(1).v $(ANALYSIS_DIR)/netlist/$(1).spef &: analysis-force
	@test -r build/$(1)/$(call checked_stage,$(1))/$(1).def || { echo "missing input build/$(1)/$(call checked_stage,$(1))/$(1).def"; exit 1; }
	@if [ $(ANALYSIS_DIR)/netlist/$(1).v -nt build/$(1)/$(call checked_stage,$(1))/$(1).def ] \
	    && [ $(ANALYSIS_DIR)/netlist/$(1).spef -nt build/$(1)/$(call checked_stage,$(1))/$(1).def ] \
	    && [ $(ANALYSIS_DIR)/netlist/$(1).v -nt scripts/flat_timing_level.tcl ]; then :; else \
	  mkdir -p $(ANALYSIS_DIR)/netlist; \
	  echo "netlist and parasitics of $(1) at $(STAGE)"; \
	  LEVEL=$(1) STAGE=$(STAGE) OUT_DIR=$(ANALYSIS_DIR)/netlist \
	    $(ANALYSIS_LAYPNR) -log $(ANALYSIS_DIR)/netlist/$(1).log scripts/flat_timing_level.tcl > /dev/null \
	    || { tail -n 5 $(ANALYSIS_DIR)/netlist/$(1).log; exit 1; }; \
	fi
endef

$(foreach level,cqm_slice braintree_cqm,$(eval $(call analysis_netlist,$(level))))

analysis-force:

ANALYSIS_NETLISTS = $(foreach level,cqm_slice braintree_cqm,$(ANALYSIS_DIR)/netlist/$(level).v $(ANALYSIS_DIR)/netlist/$(level).spef)

# FLAT TIMING
flat-timing: $(ANALYSIS_NETLISTS) scripts/flat_timing scripts/flat_timing.tcl
	@mkdir -p $(ANALYSIS_DIR)/flat_timing
	@status=0; \
	$(ANALYSIS_ENV) scripts/flat_timing $(STAGE) $(ANALYSIS_DIR)/netlist $(ANALYSIS_DIR)/flat_timing \
	  > $(ANALYSIS_DIR)/flat_timing/report.txt || status=1; \
	cat $(ANALYSIS_DIR)/flat_timing/report.txt; exit $$status

# The check must fail on slice 2 clocked 200 ps late, on the hold of the
# paths into it from the top, and on missing slice parasitics.
flat-timing-fault: $(ANALYSIS_NETLISTS) scripts/flat_timing scripts/flat_timing.tcl scripts/flat_timing_fault.tcl
	@mkdir -p $(ANALYSIS_FAULT_DIR)
	if $(ANALYSIS_ENV) scripts/flat_timing $(STAGE) $(ANALYSIS_DIR)/netlist $(ANALYSIS_FAULT_DIR)/flat_timing \
	    scripts/flat_timing_fault.tcl > $(ANALYSIS_FAULT_DIR)/flat_timing.txt; then \
	  cat $(ANALYSIS_FAULT_DIR)/flat_timing.txt; echo "flat_timing passed a late slice clock"; exit 1; fi
	@grep -E '^FAIL flat_timing: (func|shift) fast top_to_slice hold' $(ANALYSIS_FAULT_DIR)/flat_timing.txt
	rm -rf $(ANALYSIS_FAULT_DIR)/netlist
	mkdir -p $(ANALYSIS_FAULT_DIR)/netlist
	cp $(ANALYSIS_DIR)/netlist/*.v $(ANALYSIS_DIR)/netlist/braintree_cqm.spef $(ANALYSIS_FAULT_DIR)/netlist/
	if $(ANALYSIS_ENV) scripts/flat_timing $(STAGE) $(ANALYSIS_FAULT_DIR)/netlist $(ANALYSIS_FAULT_DIR)/flat_timing \
	    > $(ANALYSIS_FAULT_DIR)/flat_timing_missing.txt; then \
	  cat $(ANALYSIS_FAULT_DIR)/flat_timing_missing.txt; echo "flat_timing passed without slice parasitics"; exit 1; fi
	@grep -E '^FAIL flat_timing: missing input .*cqm_slice.spef' $(ANALYSIS_FAULT_DIR)/flat_timing_missing.txt

# SHIFT IR
# The chains are filled for longer than the longest chain (320 flops), then
# ten cycles are dumped. The cell models are the simulations' own.
SHIFT_IR_FILL ?= 330
SHIFT_IR_CYCLES ?= 10
SHIFT_IR_SIM_TIMEOUT ?= 1800
SHIFT_IR_DIR = $(ANALYSIS_DIR)/shift_ir
SHIFT_IR_DUMP = $(SHIFT_IR_DIR)/shift.vcd
SHIFT_IR_FAULT_DIR = $(ANALYSIS_FAULT_DIR)/shift_ir
# The top is fed at the sign-off run's bump points, the slice at its own pins.
SHIFT_IR_BUMPS = signoff/braintree_cqm.bumps.toml
SHIFT_IR_SOURCES = $(foreach flavour,R L SL,build/sims/cells/asap7_$(flavour).v) $(wildcard model/macros/*.sv) \
  $(ANALYSIS_DIR)/netlist/cqm_slice.v $(ANALYSIS_DIR)/netlist/braintree_cqm.v

$(SHIFT_IR_DUMP): $(SHIFT_IR_SOURCES) scripts/shift_ir_sim scripts/shift_ir_tb.sv scripts/sim_driver.sh tools/sim/run.sh
	SIMULATE=tools/sim/run.sh SIM_SEED=$(or $(SIM_SEED),1) SIM_TIMEOUT=$(SHIFT_IR_SIM_TIMEOUT) \
	  scripts/shift_ir_sim $@ $(SHIFT_IR_FILL) $(SHIFT_IR_CYCLES) $(SHIFT_IR_DIR)/sim $(SHIFT_IR_SOURCES)

shift-ir: $(SHIFT_IR_DUMP) $(ANALYSIS_NETLISTS) $(SHIFT_IR_BUMPS) scripts/shift_ir scripts/shift_ir.tcl scripts/shift_ir_windows
	@status=0; \
	$(ANALYSIS_ENV) scripts/shift_ir $(STAGE) $(SHIFT_IR_DUMP) $(SHIFT_IR_BUMPS) $(SHIFT_IR_DIR) \
	  > $(SHIFT_IR_DIR)/report.txt || status=1; \
	cat $(SHIFT_IR_DIR)/report.txt; exit $$status

# shift_ir_fails NAME DUMP BUMPS WHAT MESSAGE
# Runs the check on a planted input, which WHAT describes, and expects a FAIL
# line that matches MESSAGE.
define shift_ir_fails
	if $(ANALYSIS_ENV) scripts/shift_ir $(STAGE) $(2) $(3) $(SHIFT_IR_FAULT_DIR)/$(1) > $(SHIFT_IR_FAULT_DIR)/$(1).txt; then \
	  cat $(SHIFT_IR_FAULT_DIR)/$(1).txt; echo "shift_ir passed $(4)"; exit 1; fi
	@cat $(SHIFT_IR_FAULT_DIR)/$(1).txt
	@grep -q -E '^FAIL shift_ir: $(5)' $(SHIFT_IR_FAULT_DIR)/$(1).txt
	rm -rf $(SHIFT_IR_FAULT_DIR)/$(1)
endef

# The check must fail on a dump in which slice 1's activity cannot be found,
# and on a bump file that is missing, cannot be parsed, lists no VSS point or
# puts a VDD point on a VSS strap (the first VSS point's place).
shift-ir-fault: $(SHIFT_IR_DUMP) $(ANALYSIS_NETLISTS) $(SHIFT_IR_BUMPS) scripts/shift_ir scripts/shift_ir.tcl scripts/shift_ir_windows
	@mkdir -p $(SHIFT_IR_FAULT_DIR)
	sed 's/^\$$scope module u_slice1 \$$end/$$scope module u_slice9 $$end/' $(SHIFT_IR_DUMP) \
	  > $(SHIFT_IR_FAULT_DIR)/shift.vcd
	$(call shift_ir_fails,slice1,$(SHIFT_IR_FAULT_DIR)/shift.vcd,$(SHIFT_IR_BUMPS),a dump without slice 1,.*window A: no activity for u_slice1)
	rm -f $(SHIFT_IR_FAULT_DIR)/shift.vcd
	rm -f $(SHIFT_IR_FAULT_DIR)/missing.bumps.toml
	$(call shift_ir_fails,bumps_missing,$(SHIFT_IR_DUMP),$(SHIFT_IR_FAULT_DIR)/missing.bumps.toml,a missing bump file,cannot read bump points)
	sed 's/^\[power.sources\]$$/[power.sources/' $(SHIFT_IR_BUMPS) > $(SHIFT_IR_FAULT_DIR)/broken.bumps.toml
	$(call shift_ir_fails,bumps_broken,$(SHIFT_IR_DUMP),$(SHIFT_IR_FAULT_DIR)/broken.bumps.toml,a broken bump file,cannot parse bump points)
	sed '/^VSS = \[/,/^\]/d' $(SHIFT_IR_BUMPS) > $(SHIFT_IR_FAULT_DIR)/no_vss.bumps.toml
	$(call shift_ir_fails,bumps_no_vss,$(SHIFT_IR_DUMP),$(SHIFT_IR_FAULT_DIR)/no_vss.bumps.toml,a bump file without VSS,.*no bump point for VSS)
	awk 'NR == FNR { if (/^VSS = \[/) vss = FNR + 1; if (FNR == vss) point = $$0; next } \
	  /^VDD = \[/ { vdd = FNR + 1 } FNR == vdd { $$0 = point } 1' $(SHIFT_IR_BUMPS) $(SHIFT_IR_BUMPS) \
	  > $(SHIFT_IR_FAULT_DIR)/off_strap.bumps.toml
	$(call shift_ir_fails,bumps_off_strap,$(SHIFT_IR_DUMP),$(SHIFT_IR_FAULT_DIR)/off_strap.bumps.toml,a VDD point on a VSS strap,.*VDD bump point \(.+\) lies off the net.s M9 shapes)
	rm -f $(SHIFT_IR_FAULT_DIR)/*.bumps.toml

# SLVT SHARE
# Each slice counts four times.
SLVT_MAX_PCT := 35
SLVT_DEFS = build/cqm_slice/$(call checked_stage,cqm_slice)/cqm_slice.def:4 \
  build/braintree_cqm/$(call checked_stage,braintree_cqm)/braintree_cqm.def

slvt-share: scripts/cell_count
	scripts/cell_count --slvt-max $(SLVT_MAX_PCT) $(SLVT_DEFS)

# The check must fail on both levels' DEFs with their RVT and LVT cells
# swapped to SLVT. With the top's RVT cells alone swapped, release 1.1's
# block read 33.3%, under the limit.
slvt_swap = sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(1) > $(2)
slvt-share-fault: scripts/cell_count
	@mkdir -p $(ANALYSIS_FAULT_DIR)
	$(call slvt_swap,build/braintree_cqm/$(call checked_stage,braintree_cqm)/braintree_cqm.def,$(ANALYSIS_FAULT_DIR)/braintree_cqm.def)
	$(call slvt_swap,build/cqm_slice/$(call checked_stage,cqm_slice)/cqm_slice.def,$(ANALYSIS_FAULT_DIR)/cqm_slice.def)
	if scripts/cell_count --slvt-max $(SLVT_MAX_PCT) $(ANALYSIS_FAULT_DIR)/cqm_slice.def:4 \
	    $(ANALYSIS_FAULT_DIR)/braintree_cqm.def > $(ANALYSIS_FAULT_DIR)/slvt_share.txt; then \
	  cat $(ANALYSIS_FAULT_DIR)/slvt_share.txt; echo "cell_count passed an SLVT block"; exit 1; fi
	@cat $(ANALYSIS_FAULT_DIR)/slvt_share.txt
	@grep -q -E '^FAIL SLVT share' $(ANALYSIS_FAULT_DIR)/slvt_share.txt
	rm -f $(ANALYSIS_FAULT_DIR)/braintree_cqm.def $(ANALYSIS_FAULT_DIR)/cqm_slice.def

# HOLD BUFFER CENSUS
# Each level's signed-off database: its cells by kind and by the stage that
# added them, and its hold buffers by the class of the paths they serve, on
# sign-off's extraction.
HOLD_CENSUS_DIR := build/hold_census
HOLD_CENSUS_STAGES_cqm_slice := place cts groute route final
HOLD_CENSUS_STAGES_braintree_cqm := place cts groute route final eco
hold_census = LEVEL=$(1) STAGES="$(2)" OUT_DIR=$(3) $(ANALYSIS_LAYPNR) -log $(3)/$(1).log scripts/hold_census.tcl > /dev/null

hold-census: scripts/hold_census.tcl
	@mkdir -p $(HOLD_CENSUS_DIR)
	@for level in cqm_slice braintree_cqm; do \
	  stages="$(HOLD_CENSUS_STAGES_cqm_slice)"; \
	  [ $$level = braintree_cqm ] && stages="$(HOLD_CENSUS_STAGES_braintree_cqm)"; \
	  $(call hold_census,$$level,$$stages,$(HOLD_CENSUS_DIR)) || { grep -E '^(FAIL|Error)' $(HOLD_CENSUS_DIR)/$$level.log; exit 1; }; \
	  cat $(HOLD_CENSUS_DIR)/$$level.summary.txt; \
	done

# The census must fail on the slice's clock-tree DEF cut short, and on a
# stage list that does not end at the signed-off database.
hold-census-fault: scripts/hold_census.tcl
	rm -rf $(HOLD_CENSUS_DIR)/fault
	mkdir -p $(HOLD_CENSUS_DIR)/fault
	awk '/^COMPONENTS/ { inside = 1 } inside && ++lines > 100 { exit } { print }' build/cqm_slice/cts/cqm_slice.def \
	  > $(HOLD_CENSUS_DIR)/fault/cts.def
	if $(call hold_census,cqm_slice,place cts=$(HOLD_CENSUS_DIR)/fault/cts.def groute route final,$(HOLD_CENSUS_DIR)/fault); then \
	  echo "hold_census passed a DEF cut short"; exit 1; fi
	grep -E '^FAIL hold_census: .*cts.def: [0-9]+ components read of [0-9]+' $(HOLD_CENSUS_DIR)/fault/cqm_slice.log
	if $(call hold_census,cqm_slice,place cts groute route,$(HOLD_CENSUS_DIR)/fault); then \
	  echo "hold_census passed a stage list without the signed-off stage"; exit 1; fi
	grep -E '^FAIL hold_census: the last stage given \(route\)' $(HOLD_CENSUS_DIR)/fault/cqm_slice.log

analysis-faults: flat-timing-fault shift-ir-fault slvt-share-fault hold-census-fault

.PHONY: flat-timing flat-timing-fault shift-ir shift-ir-fault slvt-share slvt-share-fault analysis-faults \
  hold-census hold-census-fault
