# Release 1.3: gatesyn on the patched RTL copy, the functional ECO of the
# slice in laypnr on release 1.1's signed-off database, and the slice's views
# and GDS again. The results lie in $(RELEASE_1_3_DIR)/build, laid out as the
# base flow's build folder, so that the flow's own scripts run there unchanged
# with $(RELEASE_1_3_DIR) as their working folder.
RELEASE_1_3_BUILD := $(RELEASE_1_3_DIR)/build
RELEASE_1_3_SLICE := $(RELEASE_1_3_BUILD)/cqm_slice
RELEASE_1_3_SOURCES := $(RELEASE_1_3_DIR)/.sources

$(eval $(call content_stamp,release-1-3-sources,$(wildcard rtl/*.sv tb/*) eco/timer_age.patch eco/testbench.patch eco/testbench_1_3.patch))
$(eval $(call content_stamp,release-1-3-synth,tools/synth.tcl $(SYNTH_SDC) scripts/cell_count))
$(eval $(call content_stamp,release-1-3-eco,flow/functional_eco.tcl flow/common.tcl flow/cqm_slice/settings.tcl flow/cqm_slice/eco_settings.tcl scripts/eco_patch))

# The copy's other folders are the project's own, by link.
$(RELEASE_1_3_SOURCES): $(call stamp,release-1-3-sources)
	$(MAKE) release-1-3-sources
	for folder in constraints designs eco flow model scripts signoff tests tools; do \
	  ln -sfn $(CURDIR)/$$folder $(RELEASE_1_3_DIR)/$$folder; done
	touch $@

# SYNTHESIS

# As in the base flow, a netlist equal to the one before keeps its date, so
# that a change that synthesis does not see (a comment) redoes no ECO.
$(RELEASE_1_3_SLICE)/synth/.inputs: $(RELEASE_1_3_SOURCES) $(call stamp,release-1-3-synth)
	rm -rf $(RELEASE_1_3_SLICE)/synth.new
	mkdir -p $(RELEASE_1_3_SLICE)/synth.new
	cd $(RELEASE_1_3_DIR) && gatesyn tools/synth.tcl cqm_slice build/cqm_slice/synth.new \
	  > build/cqm_slice/synth.new/synth.log 2>&1 || { tail -20 build/cqm_slice/synth.new/synth.log; exit 1; }
	grep -E 'FLOW-04[026]|PROOF-001' $(RELEASE_1_3_SLICE)/synth.new/synth.log || true
	scripts/cell_count $(RELEASE_1_3_SLICE)/synth.new/cqm_slice.v > $(RELEASE_1_3_SLICE)/synth.new/cell_count.txt
	cat $(RELEASE_1_3_SLICE)/synth.new/cell_count.txt
	if [ -f $(RELEASE_1_3_SLICE)/synth/cqm_slice.v ] && cmp -s $(RELEASE_1_3_SLICE)/synth.new/cqm_slice.v $(RELEASE_1_3_SLICE)/synth/cqm_slice.v; then \
	  echo "netlist of the patched slice unchanged"; cp -p $(RELEASE_1_3_SLICE)/synth/cqm_slice.v $(RELEASE_1_3_SLICE)/synth.new/cqm_slice.v; fi
	rm -rf $(RELEASE_1_3_SLICE)/synth
	mv $(RELEASE_1_3_SLICE)/synth.new $(RELEASE_1_3_SLICE)/synth
	touch $@

$(RELEASE_1_3_SLICE)/synth/cqm_slice.v: $(RELEASE_1_3_SLICE)/synth/.inputs
	@test -f $@

# FUNCTIONAL ECO
# The kept files (-o, below) stop make from remaking anything on account of
# the ECO's database, so a new ECO first removes what was made from the last
# one: its views, and the runs on its netlists.

$(RELEASE_1_3_SLICE)/eco/cqm_slice.patch: build/cqm_slice/synth/cqm_slice.v $(RELEASE_1_3_SLICE)/synth/cqm_slice.v \
    build/cqm_slice/final/cqm_slice_logic.v scripts/eco_patch
	@mkdir -p $(dir $@)
	scripts/eco_patch --old build/cqm_slice/synth/cqm_slice.v --new $(RELEASE_1_3_SLICE)/synth/cqm_slice.v \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --sat-solver yices-sat \
	  --database build/cqm_slice/final/cqm_slice_logic.v --out $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(ECO_LIB_DIR)/fakeram_256x64.lib $(ECO_LIB_DIR)/fakeregfile_128x64.lib

$(RELEASE_1_3_SLICE)/final/cqm_slice.odb $(RELEASE_1_3_SLICE)/final/cqm_slice.def $(RELEASE_1_3_SLICE)/final/cqm_slice.spef &: \
    build/cqm_slice/final/cqm_slice.odb build/cqm_slice/gpl/cqm_slice.chains $(RELEASE_1_3_SLICE)/eco/cqm_slice.patch \
    build/cqm_slice/views/cqm_slice.lef $(call stamp,release-1-3-eco)
	@mkdir -p $(RELEASE_1_3_SLICE)/final
	rm -rf $(RELEASE_1_3_SLICE)/final $(RELEASE_1_3_SLICE)/eco_place $(RELEASE_1_3_SLICE)/views \
	  $(RELEASE_1_3_BUILD)/sims $(RELEASE_1_3_BUILD)/analysis
	@mkdir -p $(RELEASE_1_3_SLICE)/final
	LEVEL=cqm_slice START_DB=build/cqm_slice/final/cqm_slice.odb START_CHAINS=build/cqm_slice/gpl/cqm_slice.chains \
	  START_ABSTRACT=build/cqm_slice/views/cqm_slice.lef \
	  ECO_PATCH=$(RELEASE_1_3_SLICE)/eco/cqm_slice.patch ECO_BUILD=$(RELEASE_1_3_SLICE) LAYOUT_HOOK=$(LAYOUT_HOOK) \
	  /usr/bin/time -f "cqm_slice functional_eco: %e s, %M KB" -o $(RELEASE_1_3_SLICE)/functional_eco.usage \
	  $(LAYPNR) -log $(RELEASE_1_3_SLICE)/functional_eco.log flow/functional_eco.tcl
	@cat $(RELEASE_1_3_SLICE)/functional_eco.usage

eco-1-3-cqm_slice: $(RELEASE_1_3_SLICE)/final/cqm_slice.odb

.PHONY: eco-1-3-cqm_slice

# THE REST OF RELEASE 1.3
# The release's copy holds release 1.1's top as it is, by link. Make runs
# there with the ECO's databases, the top's and the synthesized netlists
# taken as they are (-o), so that no layout stage is built again there.
RELEASE_1_3_TOP := $(RELEASE_1_3_BUILD)/braintree_cqm
RELEASE_1_3_TOP_FILES := eco/braintree_cqm.odb eco/braintree_cqm.def eco/braintree_cqm.spef eco/braintree_cqm.v \
  gpl/braintree_cqm.chains gpl/braintree_cqm.def gpl/braintree_cqm.odb synth/braintree_cqm.v
RELEASE_1_3_KEPT := cqm_slice/final/cqm_slice.odb cqm_slice/final/cqm_slice.def cqm_slice/final/cqm_slice.spef \
  cqm_slice/synth/cqm_slice.v cqm_slice/gpl/cqm_slice.chains $(addprefix braintree_cqm/,$(RELEASE_1_3_TOP_FILES))
RELEASE_1_3_MAKE = $(MAKE) -C $(RELEASE_1_3_DIR) -f $(CURDIR)/Makefile $(addprefix -o build/,$(RELEASE_1_3_KEPT))

$(RELEASE_1_3_TOP)/.linked: $(addprefix build/braintree_cqm/,$(RELEASE_1_3_TOP_FILES))
	for file in $(RELEASE_1_3_TOP_FILES); do \
	  mkdir -p $(RELEASE_1_3_TOP)/$$(dirname $$file); \
	  ln -sfn $(CURDIR)/build/braintree_cqm/$$file $(RELEASE_1_3_TOP)/$$file; done
	touch $@

# The slice's GDS and views from the ECO's database, then the top's GDS
# with them.
release-1-3-layout: $(RELEASE_1_3_SLICE)/final/cqm_slice.odb $(RELEASE_1_3_TOP)/.linked
	$(RELEASE_1_3_MAKE) build/cqm_slice/final/cqm_slice.gds views-cqm_slice
	$(RELEASE_1_3_MAKE) build/braintree_cqm/eco/braintree_cqm.gds

# The project's own checks on the ECO's netlists.
release-1-3-checks: release-1-3-layout
	@status=0; \
	$(RELEASE_1_3_MAKE) age-sim age-sim-fault || status=1; \
	$(RELEASE_1_3_MAKE) SIM_STAGE=final age-sim-netlist || status=1; \
	$(MAKE) age-sim-released || status=1; \
	$(MAKE) check-slice-abstract check-slice-abstract-fault || status=1; \
	$(RELEASE_1_3_MAKE) SIM_STAGE=final reset-sim bist-sim shift-sim-cqm_slice shift-sim-braintree_cqm || status=1; \
	$(RELEASE_1_3_MAKE) STAGE=final flat-timing shift-ir slvt-share || status=1; \
	exit $$status

.PHONY: release-1-3-layout release-1-3-checks

# Hand-off from the ECO's databases, and the top's pins against release
# 1.1's hand-off abstract.
release-1-3-handoff: release-1-3-layout
	$(RELEASE_1_3_MAKE) handoff
	$(RELEASE_1_3_MAKE) check-pins PIN_LEF=$(CURDIR)/build/handoff/braintree_cqm/braintree_cqm.lef

.PHONY: release-1-3-handoff
