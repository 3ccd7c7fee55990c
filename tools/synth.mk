# Synthesis with gatesyn and equivalence with eqcheck, for each level.

SYNTH_LEVELS := cqm_slice braintree_cqm
SYNTH_RTL := $(wildcard rtl/*.sv)
SYNTH_SDC := $(wildcard constraints/*.sdc)

# Parameters of a level's top as NAME=VALUE, for trials only: the design
# itself uses the RTL's defaults.
SYNTH_PARAMETERS_cqm_slice ?=
SYNTH_PARAMETERS_braintree_cqm ?=

# The top is built against the slice's timing view from its placed database.
SLICE_LIB ?= build/cqm_slice/place/cqm_slice_ss.lib

# The netlist that eqcheck proves against the RTL: a Verilog netlist, or a
# placed DEF. CI proves the slice after global placement and scan stitching.
EQCHECK_NETLIST_cqm_slice ?= build/cqm_slice/gpl/cqm_slice.def
EQCHECK_NETLIST_braintree_cqm ?= build/braintree_cqm/synth/braintree_cqm.v
EQCHECK_CLOCKS_cqm_slice := core_clk scan_clk
EQCHECK_CLOCKS_braintree_cqm := core_clk apb_clk scan_clk_a scan_clk_b

$(eval $(call content_stamp,synth,tools/synth.tcl $(SYNTH_RTL) $(SYNTH_SDC) scripts/cell_count))

define synth_rules
build/$(1)/synth/$(1).v: $(call stamp,synth)
	rm -rf build/$(1)/synth
	mkdir -p build/$(1)/synth
	SLICE_LIB=$$(SLICE_LIB) gatesyn tools/synth.tcl $(1) build/$(1)/synth $$(SYNTH_PARAMETERS_$(1)) \
	  > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[026]|PROOF-001' build/$(1)/synth/synth.log || true
	cp $(SYNTH_SDC) build/$(1)/synth/
	cp constraints/$(1)_func.sdc build/$(1)/synth/$(1).sdc
	scripts/cell_count build/$(1)/synth/$(1).v > build/$(1)/synth/cell_count.txt
	cat build/$(1)/synth/cell_count.txt

synth-$(1): build/$(1)/synth/$(1).v

eqcheck-$(1): $$(patsubst %.def,%.odb,$$(EQCHECK_NETLIST_$(1))) build/$(1)/synth/$(1).v tools/eqcheck/run.sh tools/eqcheck/job.yaml
	sh tools/eqcheck/run.sh $(1) $$(EQCHECK_NETLIST_$(1)) build/$(1)/synth build/$(1)/eqcheck $(EQCHECK_CLOCKS_$(1))

eqcheck-synth-$(1): build/$(1)/synth/$(1).v tools/eqcheck/run.sh tools/eqcheck/job.yaml
	sh tools/eqcheck/run.sh $(1) build/$(1)/synth/$(1).v build/$(1)/synth build/$(1)/synth/eqcheck $(EQCHECK_CLOCKS_$(1))

.PHONY: synth-$(1) eqcheck-$(1) eqcheck-synth-$(1)
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_rules,$(level))))

build/braintree_cqm/synth/braintree_cqm.v: $(SLICE_LIB)
