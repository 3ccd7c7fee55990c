LEVELS := cqm_slice braintree_cqm

# ASAP7 comes from the installed flow scripts
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SIGNOFF_JOBS ?= 12

.PHONY: all test ci-function ci-flow ci-equiv ci-early ci-floorplan model signoff views clean

all: test

# CONTENT STAMPS
# A stage is redone when the content of its source inputs changes, not their
# dates, which a checkout rewrites. $(call content_stamp,NAME,FILES) defines
# build/stamps/NAME.md5, which holds the files' checksums and is rewritten only
# when one of them differs; a stage lists $(call stamp,NAME) in place of the
# files. A missing file stops the build.
STAMP_DIR := build/stamps
define content_stamp
$(STAMP_DIR)/$(1).md5: stamp-force
	@mkdir -p $(STAMP_DIR)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef
stamp = $(STAMP_DIR)/$(1).md5

stamp-force:

.PHONY: stamp-force

# PATCHED SOURCES
# The slice's RTL and the slice testbench are frozen at release 1.1, and
# changed since by the patches in eco/. The design is built and tested from
# rtl/ and tb/ with those patches applied, in a copy.
PATCHED_DIR := build/patched
PATCHED_SOURCES := $(PATCHED_DIR)/.sources
PATCHES := eco/timer_age.patch eco/testbench.patch eco/testbench_1_3.patch
PATCHED_RTL := $(patsubst rtl/%,$(PATCHED_DIR)/rtl/%,$(wildcard rtl/*.sv))
PATCHED_SLICE_BENCH := $(PATCHED_DIR)/tb/cqm_slice_tb.sv

$(eval $(call content_stamp,patched-sources,$(wildcard rtl/*.sv tb/*) $(PATCHES)))

$(PATCHED_SOURCES): $(call stamp,patched-sources)
	rm -rf $(PATCHED_DIR)
	mkdir -p $(PATCHED_DIR)
	cp -r rtl tb $(PATCHED_DIR)/
	for patch in $(PATCHES); do \
	  patch -d $(PATCHED_DIR) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(PATCHED_RTL) $(PATCHED_SLICE_BENCH): $(PATCHED_SOURCES) ;

patched-sources: $(PATCHED_SOURCES)

.PHONY: patched-sources

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/analysis.mk
include tools/handoff.mk
include model/model.mk

# CI
test: ci-function ci-flow ci-equiv ci-early ci-floorplan

ci-function: $(PATCHED_SOURCES)
	signoff lock
	signoff run signoff/cqm_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff_ci/cqm_slice
	signoff run signoff/braintree_cqm.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff_ci/braintree_cqm
	$(MAKE) -j 4 recreate-sim recreate-sim-fault age-sim age-sim-fault age-sim-released apb-reset-sim apb-reset-sim-fault

ci-flow: gpl-cqm_slice

ci-equiv: eqcheck-cqm_slice

ci-early: gpl-cqm_slice synth-braintree_cqm
	signoff run signoff/cqm_slice.toml -j $(SIGNOFF_JOBS) --early build/cqm_slice/gpl/cqm_slice.def --out build/signoff_ci/cqm_slice.early
	signoff run signoff/braintree_cqm.toml -j $(SIGNOFF_JOBS) --early build/braintree_cqm/synth/braintree_cqm.v --out build/signoff_ci/braintree_cqm.early

ci-floorplan: gpl-cqm_slice
	$(MAKE) check-floorplan-cqm_slice
	$(MAKE) check-floorplan-fault

# SIGN-OFF
# Both levels from the RTL to GDS, the sign-off command on each, then the
# project's own checks on the final netlists. Every step runs, and the target
# fails at the end if any step failed.
# SIGNOFF_ARGS passes more options to the sign-off command (--record).
SIGNOFF_ARGS ?=

signoff:
	@status=0; \
	$(MAKE) final-cqm_slice views-cqm_slice || status=1; \
	$(MAKE) final-braintree_cqm eco-braintree_cqm || status=1; \
	$(MAKE) check-bump-sources || status=1; \
	signoff run signoff/cqm_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/braintree_cqm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) SIM_STAGE=final recreate-sim recreate-sim-netlist recreate-sim-fault || status=1; \
	$(MAKE) SIM_STAGE=final age-sim age-sim-netlist age-sim-fault age-sim-released || status=1; \
	$(MAKE) ir-total || status=1; \
	$(MAKE) SIM_STAGE=final reset-sim bist-sim shift-sim-cqm_slice shift-sim-braintree_cqm || status=1; \
	$(MAKE) STAGE=final flat-timing shift-ir slvt-share || status=1; \
	$(MAKE) hold-census || status=1; \
	exit $$status

# The top's bump feed points for sign-off IR follow its grid: the committed
# file must be what the generator makes from the final layout.
bump-sources: build/braintree_cqm/eco/braintree_cqm.def scripts/bump_sources
	scripts/bump_sources $< signoff/braintree_cqm.bumps.toml

check-bump-sources: build/braintree_cqm/eco/braintree_cqm.def scripts/bump_sources
	@mkdir -p build/bumps
	scripts/bump_sources $< build/bumps/braintree_cqm.bumps.toml
	diff signoff/braintree_cqm.bumps.toml build/bumps/braintree_cqm.bumps.toml \
	  || { echo "signoff/braintree_cqm.bumps.toml does not match the grid: make bump-sources"; exit 1; }

.PHONY: bump-sources check-bump-sources

# PIN TABLES
# The pin tables of the integration notes are generated from the top's final
# DEF, and every signal pin of the top's hand-off abstract must hold the DEF's
# rectangle for it. The tables stand inline between two marker lines of
# doc/integration.rst, because GitHub's viewer drops an included file. Neither file is a prerequisite, so that no layout or view
# is rebuilt from here. The script fails on a missing one.
PIN_DEF ?= build/braintree_cqm/eco/braintree_cqm.def
PIN_LEF ?= build/handoff/braintree_cqm/braintree_cqm.lef
PIN_DOC ?= doc/integration.rst
PIN_DIR := build/pins
PIN_FAULT_DIR := build/pins_fault

pin-table: scripts/pin_table
	scripts/pin_table table $(PIN_DEF) doc/integration.rst doc/integration.rst

check-pins: scripts/pin_table
	@mkdir -p $(PIN_DIR)
	scripts/pin_table table $(PIN_DEF) $(PIN_DOC) $(PIN_DIR)/integration.rst
	@if diff $(PIN_DOC) $(PIN_DIR)/integration.rst; then echo "PASS check-pins: the pin tables in $(PIN_DOC) are those of $(PIN_DEF)"; \
	  else echo "FAIL check-pins: the pin tables in $(PIN_DOC) do not match $(PIN_DEF): make pin-table"; exit 1; fi
	scripts/pin_table compare $(PIN_LEF) $(PIN_DEF)

# Each planted input must fail with its own message.
check_pins_fails = if $(MAKE) --no-print-directory check-pins $(2) > $(PIN_FAULT_DIR)/$(1).log 2>&1; then \
	  echo "check-pins passed $(3)"; exit 1; fi; \
	grep -Eq '^FAIL (pin_table|check-pins): $(4)' $(PIN_FAULT_DIR)/$(1).log \
	  || { echo "check-pins failed $(3) for another reason:"; cat $(PIN_FAULT_DIR)/$(1).log; exit 1; }; \
	echo "check-pins fails as expected on $(3)"

# core_clk is on M4, whose tracks are 0.048 um apart, at the west edge.
check-pins-fault: scripts/pin_table
	rm -rf $(PIN_FAULT_DIR)
	mkdir -p $(PIN_FAULT_DIR)
	dir=$(PIN_FAULT_DIR); lef=$$dir/braintree_cqm.lef; cp $(PIN_LEF) $$lef; \
	awk '/^  PIN core_clk$$/ {pin = 1} /^  END core_clk$$/ {pin = 0} \
	  pin && $$1 == "RECT" {$$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048)} 1' $$lef > $$dir/moved.lef; \
	$(call check_pins_fails,moved,PIN_LEF=$$dir/moved.lef,core_clk moved north by a track,core_clk has moved); \
	awk '/^  PIN db_arm$$/ {skip = 1} !skip; /^  END db_arm$$/ {skip = 0}' $$lef > $$dir/missing.lef; \
	$(call check_pins_fails,missing,PIN_LEF=$$dir/missing.lef,db_arm left out of the abstract,db_arm is in the DEF but not in the LEF); \
	awk '/^  PIN db_arm$$/ {copy = 1} copy {block = block $$0 "\n"} /^  END db_arm$$/ {copy = 0} \
	  /^  OBS$$/ && block {gsub(/db_arm/, "db_spare", block); printf "%s", block} 1' $$lef > $$dir/extra.lef; \
	$(call check_pins_fails,extra,PIN_LEF=$$dir/extra.lef,a pin that the DEF does not have,db_spare is in the LEF but not in the DEF); \
	awk '/^  PIN scan_en$$/ {pin = 1} pin && $$1 == "RECT" && !done {$$5 = ""; done = 1} 1' $$lef > $$dir/unread.lef; \
	$(call check_pins_fails,unread,PIN_LEF=$$dir/unread.lef,a rectangle of three numbers,.*pin scan_en: cannot read .RECT); \
	$(call check_pins_fails,no_lef,PIN_LEF=$$dir/none.lef,a missing abstract,cannot read $(PIN_FAULT_DIR)/none.lef); \
	awk '/^    - core_rst_n \+ NET/ {pin = 1} pin && /\+ LAYER/ && !done {sub(/\) \( /, ") ( x"); done = 1} 1; \
	  /^END PINS/ {exit}' $(PIN_DEF) > $$dir/unread.def; \
	$(call check_pins_fails,unread_def,PIN_DEF=$$dir/unread.def,an unread coordinate in the DEF,.*pin core_rst_n. line [0-9]+: cannot read .x); \
	awk '/^     - [0-9,]+$$/ && !done {$$0 = "     - 0"; done = 1} 1' $(PIN_DOC) > $$dir/stale.rst; \
	$(call check_pins_fails,stale,PIN_DOC=$$dir/stale.rst,a table that the DEF does not give,the pin tables in $(PIN_FAULT_DIR)/stale.rst do not match); \
	awk '/^\.\. BEGIN pin tables/ {block = 1} /^\.\. END pin tables$$/ {block = 0} block && /^   \* - ``core_clk``$$/ {pin = 1} \
	  pin && /^     - [0-9.]+$$/ && !done {sub(/[0-9.]+$$/, sprintf("%.3f", $$2 + 0.048)); done = 1} 1' $(PIN_DOC) > $$dir/edited.rst; \
	$(call check_pins_fails,edited,PIN_DOC=$$dir/edited.rst,core_clk moved by a track in the notes,the pin tables in $(PIN_FAULT_DIR)/edited.rst do not match)

.PHONY: pin-table check-pins check-pins-fault

# The top's sign-off IR run split by layer at its worst node, with a drop map
# a rail (IR_RUN: a sign-off output folder; BUMPS: its feed points).
IR_RUN ?= build/signoff/braintree_cqm
IR_BUMPS ?= signoff/braintree_cqm.bumps.toml
IR_BREAKDOWN_DIR ?= build/ir_breakdown
ir-breakdown: scripts/ir_breakdown scripts/ir_grid.tcl
	@mkdir -p $(IR_BREAKDOWN_DIR)
	for net in VDD VSS; do \
	  IR_RUN=$(IR_RUN) NET=$$net OUT=$(IR_BREAKDOWN_DIR)/$$net.sp \
	    openroad -threads 1 -no_splash -no_init -exit scripts/ir_grid.tcl > $(IR_BREAKDOWN_DIR)/$$net.grid.log 2>&1 \
	    || { tail -5 $(IR_BREAKDOWN_DIR)/$$net.grid.log; exit 1; }; \
	  scripts/ir_breakdown $(IR_RUN)/ir $$net $(IR_BREAKDOWN_DIR)/$$net.sp $(IR_BUMPS) $(IR_BREAKDOWN_DIR)/ || exit 1; \
	done

# Planted inputs on VSS against the grid netlist that ir-breakdown wrote, each
# of which must fail with its own message.
IR_BREAKDOWN_FAULT_DIR := build/ir_breakdown_fault
ir_breakdown_fails = if scripts/ir_breakdown $(2) $(IR_BREAKDOWN_FAULT_DIR)/$(1). > $(IR_BREAKDOWN_FAULT_DIR)/$(1).log 2>&1; then \
	  echo "ir_breakdown passed $(3)"; exit 1; fi; \
	grep -Eq '^FAIL ir_breakdown: $(4)' $(IR_BREAKDOWN_FAULT_DIR)/$(1).log \
	  || { echo "ir_breakdown failed $(3) for another reason:"; cat $(IR_BREAKDOWN_FAULT_DIR)/$(1).log; exit 1; }; \
	echo "ir_breakdown fails as expected on $(3)"

# The folder is cleared first, so that no planted file is written through a
# link into the run's own folder.
ir-breakdown-fault: scripts/ir_breakdown
	rm -rf $(IR_BREAKDOWN_FAULT_DIR)
	mkdir -p $(IR_BREAKDOWN_FAULT_DIR)/unlisted $(IR_BREAKDOWN_FAULT_DIR)/drop
	run=$$(realpath $(IR_RUN)/ir); grid=$(IR_BREAKDOWN_DIR)/VSS.sp; dir=$(IR_BREAKDOWN_FAULT_DIR); \
	sed 2d $$run/VSS.current.csv > $$dir/unlisted/VSS.current.csv; \
	ln -s $$run/VSS.voltage.csv $$run/VSS.tcl $$dir/unlisted/; \
	$(call ir_breakdown_fails,unlisted,$$dir/unlisted VSS $$grid $(IR_BUMPS),a resistor left out of the run's currents,.*holds resistors that VSS.current.csv does not list); \
	sed '0,/^R[0-9]* Node_[^ ]* Node_/{//d}' $$grid > $$dir/missing.sp; \
	$(call ir_breakdown_fails,missing,$$run VSS $$dir/missing.sp $(IR_BUMPS),a resistor left out of the grid,VSS.current.csv: no value for the resistor); \
	awk -F, -v OFS=, '$$1 == "u_slice1" { $$NF += 0.00002 } 1' $$run/VSS.voltage.csv > $$dir/drop/VSS.voltage.csv; \
	ln -s $$run/VSS.current.csv $$run/VSS.tcl $$dir/drop/; \
	$(call ir_breakdown_fails,drop,$$dir/drop VSS $$grid $(IR_BUMPS),u_slice1's run node 0.02 mV off,u_slice1: rebuilt drop .* mV from the run); \
	sed 's/^VSS = \[/VSS_OLD = [/; s/^VDD = \[/VSS = [/' $(IR_BUMPS) > $$dir/vdd_points.toml; \
	$(call ir_breakdown_fails,vdd_points,$$run VSS $$grid $$dir/vdd_points.toml,VDD's bump points given for VSS,VSS.tcl: the source box .* does not hold the bump point)

.PHONY: ir-breakdown ir-breakdown-fault

# Functional IR of both levels added, from their sign-off reports, at the
# workload's power and at 1.25 times it.
IR_TOTAL_REPORTS ?= build/signoff/cqm_slice/report.json build/signoff/braintree_cqm/report.json
IR_TOTAL_FAULT_DIR := build/ir_total_fault
ir-total: scripts/ir_total
	scripts/ir_total $(IR_TOTAL_REPORTS)

# Each planted input must fail with its own message.
ir_total_fails = if scripts/ir_total $(2) > $(IR_TOTAL_FAULT_DIR)/$(1).log 2>&1; then \
	  echo "ir_total passed $(3)"; exit 1; fi; \
	grep -Eq '^FAIL ir_total: $(4)' $(IR_TOTAL_FAULT_DIR)/$(1).log \
	  || { echo "ir_total failed $(3) for another reason:"; cat $(IR_TOTAL_FAULT_DIR)/$(1).log; exit 1; }; \
	echo "ir_total fails as expected on $(3)"

ir-total-fault: scripts/ir_total
	@mkdir -p $(IR_TOTAL_FAULT_DIR)
	set -- $(IR_TOTAL_REPORTS); slice=$$1; top=$$2; dir=$(IR_TOTAL_FAULT_DIR); \
	$(call ir_total_fails,missing,$$slice $$dir/none.json,a missing report,cannot read); \
	sed 's|"drop/VSS"|"drop/VSX"|' $$top > $$dir/no_vss.json; \
	$(call ir_total_fails,no_vss,$$slice $$dir/no_vss.json,a report without a VSS drop,.*no drop/VSS item); \
	sed 's|"text": "\([0-9.]*\) % (at most|"text": "\1 percent (at most|' $$top > $$dir/unread.json; \
	$(call ir_total_fails,unread,$$slice $$dir/unread.json,an unread drop line,.*cannot read item); \
	sed 's|"text": "[0-9.]* % (at most|"text": "2.3 % (at most|' $$top > $$dir/over.json; \
	$(call ir_total_fails,over,$$slice $$dir/over.json,a top drop of 2.3%,.* over 3.0%); \
	$(call ir_total_fails,twice,$$slice $$slice,the slice's report twice,both reports are of)

.PHONY: ir-total ir-total-fault

clean:
	rm -rf build/*
