# Our own simulations with poppy, on the RTL and on netlists written out by laypnr.

# SIM_STAGE names the layout stage whose DEF is simulated (gpl, place, or a
# later one), or synth for the synthesized netlists (reset and BIST only).
SIM_STAGE ?= gpl
SIM_SEED ?= 1
SIM_TIMEOUT ?= 600
SIM_LAYPNR := laypnr -threads 4 -no_splash -exit
SIM_ENV = SIMULATE=tools/sim/run.sh SIM_SEED=$(SIM_SEED) SIM_TIMEOUT=$(SIM_TIMEOUT)

# CELL MODELS
# The kit models the R flavour only. L and SL have the same functions, so
# their models are copies under the other names, kept in the build folder.
SIM_KIT_CELLS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,\
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)
SIM_CELLS := $(foreach flavour,R L SL,build/sims/cells/asap7_$(flavour).v)

build/sims/cells/asap7_%.v: $(SIM_KIT_CELLS)
	@mkdir -p $(@D)
	@echo "cell models $@"
	@cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

SIM_MACROS := $(wildcard model/macros/*.sv)
SIM_RTL := $(PATCHED_RTL)

# NETLISTS
# $(call sim_netlist,LEVEL,STAGE) and $(call sim_chains,LEVEL,STAGE)
sim_netlist = $(if $(filter synth,$(2)),build/$(1)/synth/$(1).v,build/sims/netlist/$(1)_$(2).v)
sim_chains = build/sims/netlist/$(1)_$(2).chains

# The DEF is only read: a missing one stops the run, and none is rebuilt here.
build/sims/netlist/cqm_slice_%.v build/sims/netlist/cqm_slice_%.chains &: \
    build/cqm_slice/%/cqm_slice.def scripts/sim_netlist.tcl scripts/shift_sim_trace.tcl
	@mkdir -p $(@D)
	LEVEL=cqm_slice STAGE=$* OUT=build/sims/netlist/cqm_slice_$*.v CHAINS_OUT=build/sims/netlist/cqm_slice_$*.chains \
	  $(SIM_LAYPNR) -log build/sims/netlist/cqm_slice_$*.log scripts/sim_netlist.tcl > /dev/null

build/sims/netlist/braintree_cqm_%.v build/sims/netlist/braintree_cqm_%.chains &: \
    build/braintree_cqm/%/braintree_cqm.def build/sims/netlist/cqm_slice_%.chains scripts/sim_netlist.tcl scripts/shift_sim_trace.tcl
	@mkdir -p $(@D)
	LEVEL=braintree_cqm STAGE=$* OUT=build/sims/netlist/braintree_cqm_$*.v CHAINS_OUT=build/sims/netlist/braintree_cqm_$*.chains \
	  SLICE_CHAINS=build/sims/netlist/cqm_slice_$*.chains \
	  $(SIM_LAYPNR) -log build/sims/netlist/braintree_cqm_$*.log scripts/sim_netlist.tcl > /dev/null

# Synthesized netlists are taken as they are, so they are left out of the
# prerequisites, which would otherwise rebuild synthesis and layout.
sim_inputs = $(filter-out build/cqm_slice/synth/% build/braintree_cqm/synth/%,$(1))

SIM_RTL_SOURCES = build/sims/cells/asap7_R.v $(SIM_MACROS) $(SIM_RTL)
SIM_SLICE_SOURCES = $(SIM_CELLS) $(SIM_MACROS) $(call sim_netlist,cqm_slice,$(SIM_STAGE))
SIM_TOP_SOURCES = $(SIM_SLICE_SOURCES) $(call sim_netlist,braintree_cqm,$(SIM_STAGE))

# RESET
reset-sim: $(SIM_RTL_SOURCES) $(call sim_inputs,$(SIM_TOP_SOURCES)) scripts/reset_sim scripts/sim_driver.sh tests/reset_tb.sv
	@status=0; \
	$(SIM_ENV) scripts/reset_sim build/sims/reset/rtl $(SIM_RTL_SOURCES) || status=1; \
	$(SIM_ENV) scripts/reset_sim build/sims/reset/$(SIM_STAGE) $(SIM_TOP_SOURCES) || status=1; \
	exit $$status

# SCAN SHIFT
shift-sim-cqm_slice: $(SIM_SLICE_SOURCES) $(call sim_chains,cqm_slice,$(SIM_STAGE)) scripts/shift_sim scripts/sim_driver.sh tests/shift_tb.sv
	$(SIM_ENV) scripts/shift_sim $(call sim_chains,cqm_slice,$(SIM_STAGE)) build/sims/shift/cqm_slice_$(SIM_STAGE) \
	  $(SIM_SLICE_SOURCES)

shift-sim-braintree_cqm: $(SIM_TOP_SOURCES) $(call sim_chains,braintree_cqm,$(SIM_STAGE)) scripts/shift_sim scripts/sim_driver.sh tests/shift_tb.sv
	$(SIM_ENV) scripts/shift_sim $(call sim_chains,braintree_cqm,$(SIM_STAGE)) build/sims/shift/braintree_cqm_$(SIM_STAGE) \
	  -D SHIFT_TOP $(SIM_TOP_SOURCES)

# BIST
bist-sim: $(call sim_inputs,$(SIM_TOP_SOURCES)) scripts/bist_sim scripts/sim_driver.sh tests/bist_tb.sv
	$(SIM_ENV) scripts/bist_sim build/sims/bist/$(SIM_STAGE) $(SIM_TOP_SOURCES)

# PLANTED FAULTS
# Each check must fail on its fault and name it: a floating ready output, a
# slice chain with one flop bypassed, and a stuck bit in slice 2's second
# state bank (BIST_FAIL bit 11).
SIM_FAULT_DIR := build/sims/fault

reset-sim-fault: $(call sim_inputs,$(SIM_TOP_SOURCES)) scripts/reset_sim scripts/reset_sim_fault.tcl
	@mkdir -p $(SIM_FAULT_DIR)
	LEVEL=braintree_cqm STAGE=$(SIM_STAGE) OUT=$(SIM_FAULT_DIR)/braintree_cqm_reset.v FAULT=scripts/reset_sim_fault.tcl \
	  $(SIM_LAYPNR) -log $(SIM_FAULT_DIR)/braintree_cqm_reset.log scripts/sim_netlist.tcl > /dev/null
	if $(SIM_ENV) scripts/reset_sim $(SIM_FAULT_DIR)/reset $(SIM_SLICE_SOURCES) $(SIM_FAULT_DIR)/braintree_cqm_reset.v \
	    > $(SIM_FAULT_DIR)/reset.txt; then \
	  cat $(SIM_FAULT_DIR)/reset.txt; echo "reset_sim passed a floating rx_cmpl_ready"; exit 1; fi
	@cat $(SIM_FAULT_DIR)/reset.txt
	@grep -q -E '^reset: control rx_cmpl_ready unknown' $(SIM_FAULT_DIR)/reset.txt

shift-sim-fault: $(SIM_SLICE_SOURCES) $(call sim_chains,cqm_slice,$(SIM_STAGE)) scripts/shift_sim scripts/shift_sim_fault.tcl
	@mkdir -p $(SIM_FAULT_DIR)
	LEVEL=cqm_slice STAGE=$(SIM_STAGE) OUT=$(SIM_FAULT_DIR)/cqm_slice_shift.v FAULT=scripts/shift_sim_fault.tcl \
	  $(SIM_LAYPNR) -log $(SIM_FAULT_DIR)/cqm_slice_shift.log scripts/sim_netlist.tcl > /dev/null
	if $(SIM_ENV) scripts/shift_sim $(call sim_chains,cqm_slice,$(SIM_STAGE)) $(SIM_FAULT_DIR)/shift \
	    $(SIM_CELLS) $(SIM_MACROS) $(SIM_FAULT_DIR)/cqm_slice_shift.v > $(SIM_FAULT_DIR)/shift.txt; then \
	  cat $(SIM_FAULT_DIR)/shift.txt; echo "shift_sim passed a chain with a bypassed flop"; exit 1; fi
	@cat $(SIM_FAULT_DIR)/shift.txt
	@grep -q -E '^shift: chain scan_in\[5\] .* mismatches' $(SIM_FAULT_DIR)/shift.txt
	@if grep -E '^shift: chain scan_in\[([0-46-9]|1[0-9])\] .* mismatches' $(SIM_FAULT_DIR)/shift.txt; then \
	  echo "shift_sim failed chains beside the faulty one"; exit 1; fi

# The netlists keep the flattened instance names, so the stuck cell is
# reached by another path than in the RTL.
bist-sim-fault: $(call sim_inputs,$(SIM_TOP_SOURCES)) scripts/bist_sim tests/bist_tb.sv
	@mkdir -p $(SIM_FAULT_DIR)
	if $(SIM_ENV) scripts/bist_sim $(SIM_FAULT_DIR)/bist -D BIST_STUCK -D BIST_NETLIST $(SIM_TOP_SOURCES) \
	    > $(SIM_FAULT_DIR)/bist.txt; then \
	  cat $(SIM_FAULT_DIR)/bist.txt; echo "bist_sim passed a stuck bit"; exit 1; fi
	@cat $(SIM_FAULT_DIR)/bist.txt
	@grep -q -E '^bist: failed SRAM bit 11 ' $(SIM_FAULT_DIR)/bist.txt

sim-faults: reset-sim-fault shift-sim-fault bist-sim-fault

# RING RE-CREATION
# The recreate run of the patched slice testbench, on the RTL, on the slice's
# netlist of SIM_STAGE, and on a copy of the RTL whose ring init keeps the old
# timer, where it must fail.
RECREATE_DIR := build/sims/recreate
RECREATE_BENCH := $(PATCHED_SLICE_BENCH)
RECREATE_FAULT_RTL := $(patsubst $(PATCHED_DIR)/rtl/%,$(RECREATE_DIR)/fault/rtl/%,$(SIM_RTL))

recreate-sim: $(PATCHED_SOURCES) build/sims/cells/asap7_R.v scripts/bench_sim
	$(SIM_ENV) scripts/bench_sim $(RECREATE_DIR)/rtl recreate build/sims/cells/asap7_R.v $(SIM_MACROS) $(SIM_RTL) $(RECREATE_BENCH)

recreate-sim-netlist: $(PATCHED_SOURCES) $(SIM_SLICE_SOURCES) scripts/bench_sim
	$(SIM_ENV) scripts/bench_sim $(RECREATE_DIR)/$(SIM_STAGE) recreate $(SIM_SLICE_SOURCES) $(RECREATE_BENCH)

recreate-sim-fault: $(PATCHED_SOURCES) build/sims/cells/asap7_R.v scripts/bench_sim eco/faults/init_keeps_timer.patch
	@rm -rf $(RECREATE_DIR)/fault
	@mkdir -p $(RECREATE_DIR)/fault
	@cp -r $(PATCHED_DIR)/rtl $(RECREATE_DIR)/fault/
	patch -d $(RECREATE_DIR)/fault -p1 -s --no-backup-if-mismatch < eco/faults/init_keeps_timer.patch
	if $(SIM_ENV) scripts/bench_sim $(RECREATE_DIR)/fault/run recreate build/sims/cells/asap7_R.v $(SIM_MACROS) \
	    $(RECREATE_FAULT_RTL) $(RECREATE_BENCH) > $(RECREATE_DIR)/fault.txt; then \
	  cat $(RECREATE_DIR)/fault.txt; echo "the recreate run passed a ring init that keeps the old timer"; exit 1; fi
	@cat $(RECREATE_DIR)/fault.txt
	@grep -q -E '^FAIL bench recreate .*interrupt' $(RECREATE_DIR)/fault.txt

# APB RESET WITH THE CORE BUSY
# The top testbench's apb_reset run on the RTL, and on a copy of the RTL whose
# APB bridge reads its core side idle while that side still serves an access,
# where it must fail on an access served before the dropped one has completed.
APB_RESET_DIR := build/sims/apb_reset
APB_RESET_BENCH := model/cqm_ref_model.sv tb/cqm_scoreboard.sv tb/cqm_apb_if.sv tb/cqm_registers.sv tb/braintree_cqm_tb.sv
APB_RESET_FAULT_RTL := $(patsubst $(PATCHED_DIR)/rtl/%,$(APB_RESET_DIR)/fault/rtl/%,$(SIM_RTL))

apb-reset-sim: $(PATCHED_SOURCES) build/sims/cells/asap7_R.v scripts/bench_sim $(APB_RESET_BENCH)
	BENCH_TOP=braintree_cqm_tb $(SIM_ENV) scripts/bench_sim $(APB_RESET_DIR)/rtl apb_reset build/sims/cells/asap7_R.v \
	  $(SIM_MACROS) $(SIM_RTL) $(APB_RESET_BENCH)

apb-reset-sim-fault: $(PATCHED_SOURCES) build/sims/cells/asap7_R.v scripts/bench_sim $(APB_RESET_BENCH) eco/faults/bridge_idle_busy.patch
	@rm -rf $(APB_RESET_DIR)/fault
	@mkdir -p $(APB_RESET_DIR)/fault
	@cp -r $(PATCHED_DIR)/rtl $(APB_RESET_DIR)/fault/
	patch -d $(APB_RESET_DIR)/fault -p1 -s --no-backup-if-mismatch < eco/faults/bridge_idle_busy.patch
	if BENCH_TOP=braintree_cqm_tb $(SIM_ENV) scripts/bench_sim $(APB_RESET_DIR)/fault/run apb_reset build/sims/cells/asap7_R.v \
	    $(SIM_MACROS) $(APB_RESET_FAULT_RTL) $(APB_RESET_BENCH) > $(APB_RESET_DIR)/fault.txt; then \
	  cat $(APB_RESET_DIR)/fault.txt; echo "the apb_reset run passed a bridge that reads idle while it serves an access"; exit 1; fi
	@cat $(APB_RESET_DIR)/fault.txt
	@grep -q -E '^FAIL bench apb_reset .*completed without an error .*while the core still held' $(APB_RESET_DIR)/fault.txt

.PHONY: apb-reset-sim apb-reset-sim-fault

# LONG STOPS
# The stop runs of the patched slice testbench: age-sim runs them on the RTL,
# age-sim-netlist on the slice's netlist of SIM_STAGE, and age-sim-fault on a
# copy of the RTL that ignores the timer age, where each must fail.
# age-sim-released runs them on the slice's release 1.1 RTL (rtl/ without
# eco/timer_age.patch), where each must fail too.
AGE_TESTS := long_stop trickle epoch_edge
AGE_DIR := build/sims/age
AGE_FAULT_RTL := $(patsubst $(PATCHED_DIR)/rtl/%,$(AGE_DIR)/fault/rtl/%,$(SIM_RTL))

age-sim: $(addprefix age-sim-,$(AGE_TESTS))

$(addprefix age-sim-,$(AGE_TESTS)): age-sim-%: $(PATCHED_SOURCES) build/sims/cells/asap7_R.v scripts/bench_sim
	$(SIM_ENV) scripts/bench_sim $(AGE_DIR)/rtl/$* $* build/sims/cells/asap7_R.v $(SIM_MACROS) $(SIM_RTL) $(PATCHED_SLICE_BENCH)

age-sim-netlist: $(PATCHED_SOURCES) $(SIM_SLICE_SOURCES) scripts/bench_sim
	@status=0; for test in $(AGE_TESTS); do \
	  $(SIM_ENV) scripts/bench_sim $(AGE_DIR)/$(SIM_STAGE)/$$test $$test $(SIM_SLICE_SOURCES) $(PATCHED_SLICE_BENCH) \
	    || status=1; done; exit $$status

# $(1) label, $(2) sources, $(3) what they are
define age_must_fail
	@for test in $(AGE_TESTS); do \
	  if $(SIM_ENV) scripts/bench_sim $(AGE_DIR)/$(1)/$$test $$test $(2) > $(AGE_DIR)/$(1)_$$test.txt; then \
	    cat $(AGE_DIR)/$(1)_$$test.txt; echo "the $$test run passed $(3)"; exit 1; fi; \
	  cat $(AGE_DIR)/$(1)_$$test.txt; \
	  grep -q -E "^FAIL bench $$test .*no timer interrupt" $(AGE_DIR)/$(1)_$$test.txt || exit 1; \
	done
endef

age-sim-fault: $(PATCHED_SOURCES) build/sims/cells/asap7_R.v scripts/bench_sim eco/faults/overdue_ignored.patch
	@rm -rf $(AGE_DIR)/fault
	@mkdir -p $(AGE_DIR)/fault
	@cp -r $(PATCHED_DIR)/rtl $(AGE_DIR)/fault/
	patch -d $(AGE_DIR)/fault -p1 -s --no-backup-if-mismatch < eco/faults/overdue_ignored.patch
	$(call age_must_fail,fault/run,build/sims/cells/asap7_R.v $(SIM_MACROS) $(AGE_FAULT_RTL) $(PATCHED_SLICE_BENCH),a sweep that ignores the timer age)

age-sim-released: $(PATCHED_SOURCES) build/sims/cells/asap7_R.v scripts/bench_sim
	@mkdir -p $(AGE_DIR)
	$(call age_must_fail,released,build/sims/cells/asap7_R.v $(SIM_MACROS) $(wildcard rtl/*.sv) $(PATCHED_SLICE_BENCH),release 1.1's slice RTL)

.PHONY: age-sim age-sim-netlist age-sim-fault age-sim-released $(addprefix age-sim-,$(AGE_TESTS))

.PHONY: reset-sim shift-sim-cqm_slice shift-sim-braintree_cqm bist-sim
.PHONY: reset-sim-fault shift-sim-fault bist-sim-fault sim-faults
.PHONY: recreate-sim recreate-sim-netlist recreate-sim-fault
