# Synthesis with gatesyn and equivalence with eqcheck, for each level.

SYNTH_LEVELS := cqm_slice braintree_cqm
SYNTH_RTL := $(PATCHED_RTL)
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
$(call stamp,synth): $(PATCHED_SOURCES)

define synth_rules
# Synthesis runs into a fresh folder whenever its inputs' content changes. A
# netlist equal to the one before keeps that one's date, so that the layout
# is not redone for a change that synthesis does not see (an assertion, a
# comment). The marker .inputs carries the run's date instead.
build/$(1)/synth/.inputs: $(call stamp,synth)
	rm -rf build/$(1)/synth.new
	mkdir -p build/$(1)/synth.new
	SLICE_LIB=$$(SLICE_LIB) RTL_DIR=$(PATCHED_DIR)/rtl gatesyn tools/synth.tcl $(1) build/$(1)/synth.new $$(SYNTH_PARAMETERS_$(1)) \
	  > build/$(1)/synth.new/synth.log 2>&1 || { tail -20 build/$(1)/synth.new/synth.log; exit 1; }
	grep -E 'FLOW-04[026]|PROOF-001' build/$(1)/synth.new/synth.log || true
	cp $(SYNTH_SDC) build/$(1)/synth.new/
	cp constraints/$(1)_func.sdc build/$(1)/synth.new/$(1).sdc
	scripts/cell_count build/$(1)/synth.new/$(1).v > build/$(1)/synth.new/cell_count.txt
	cat build/$(1)/synth.new/cell_count.txt
	if [ -f build/$(1)/synth/$(1).v ] && cmp -s build/$(1)/synth.new/$(1).v build/$(1)/synth/$(1).v; then \
	  echo "netlist of $(1) unchanged"; cp -p build/$(1)/synth/$(1).v build/$(1)/synth.new/$(1).v; fi
	rm -rf build/$(1)/synth
	mv build/$(1)/synth.new build/$(1)/synth
	touch $$@

build/$(1)/synth/$(1).v: build/$(1)/synth/.inputs
	@test -f $$@

synth-$(1): build/$(1)/synth/$(1).v

eqcheck-$(1): $$(patsubst %.def,%.odb,$$(EQCHECK_NETLIST_$(1))) build/$(1)/synth/$(1).v tools/eqcheck/run.sh tools/eqcheck/job.yaml
	sh tools/eqcheck/run.sh $(1) $$(EQCHECK_NETLIST_$(1)) build/$(1)/synth build/$(1)/eqcheck $(EQCHECK_CLOCKS_$(1))

eqcheck-synth-$(1): build/$(1)/synth/$(1).v tools/eqcheck/run.sh tools/eqcheck/job.yaml
	sh tools/eqcheck/run.sh $(1) build/$(1)/synth/$(1).v build/$(1)/synth build/$(1)/synth/eqcheck $(EQCHECK_CLOCKS_$(1))

.PHONY: synth-$(1) eqcheck-$(1) eqcheck-synth-$(1)
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_rules,$(level))))

build/braintree_cqm/synth/.inputs: $(SLICE_LIB)
