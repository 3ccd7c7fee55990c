HANDOFF_DIR := build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_LEVELS := cqm_slice braintree_cqm
HANDOFF_TAGS := SS TT FF
HANDOFF_CORNER_SS := slow
HANDOFF_CORNER_TT := typical
HANDOFF_CORNER_FF := fast

# The signed-off database as its settings name it (SIGNOFF_STAGE_LEVEL).
handoff_db = build/$(1)/$(SIGNOFF_STAGE_$(1))/$(1)

# INPUTS
# Layouts and views are taken by content, never as targets, so that no
# layout stage is rebuilt from here. A missing file stops the build.
handoff_scripts = flow/$(2).tcl flow/common.tcl flow/$(1)/settings.tcl
handoff_constraints = $(wildcard constraints/$(1)_*.sdc constraints/common_*.sdc)

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call content_stamp,handoff-$(level)-database,\
  $(addprefix $(call handoff_db,$(level)),.odb .def .gds) $(LAYOUT_VIEWS_$(level)))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call content_stamp,handoff-$(level)-session,\
  $(call handoff_scripts,$(level),handoff) $(call handoff_constraints,$(level)))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call content_stamp,handoff-$(level)-chains,\
  $(call handoff_scripts,$(level),handoff_chains) scripts/shift_sim_trace.tcl build/$(level)/gpl/$(level).chains)))
$(eval $(call content_stamp,handoff-braintree_cqm-views,\
  $(call handoff_scripts,braintree_cqm,handoff_views) $(call handoff_constraints,braintree_cqm)))
$(eval $(call content_stamp,handoff-slice-views,$(LAYOUT_VIEWS_braintree_cqm)))

# $(1) level, $(2) script, $(3) log name, $(4) variables for the script.
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS)
	LEVEL=$(1) $(4) /usr/bin/time -f "$(1) $(3): %e s, %M KB" -o $(HANDOFF_LOGS)/$(1)_$(3).usage \
	  $(LAYPNR) -log $(HANDOFF_LOGS)/$(1)_$(3).log flow/$(2).tcl > /dev/null \
	  || { tail -n 20 $(HANDOFF_LOGS)/$(1)_$(3).log; exit 1; }
	@cat $(HANDOFF_LOGS)/$(1)_$(3).usage
endef

# NETLIST, PARASITICS AND CONSTRAINTS
define handoff_level
HANDOFF_FILES_$(1) := $(HANDOFF_DIR)/$(1)/$(1).v $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_DIR)/$(1)/$(1)_$(tag).spef) \
  $(HANDOFF_DIR)/$(1)/$(1)_func.sdc $(HANDOFF_DIR)/$(1)/$(1)_shift.sdc

$$(HANDOFF_FILES_$(1)) &: $(call stamp,handoff-$(1)-database) $(call stamp,handoff-$(1)-session)
	$(call handoff_session,$(1),handoff,handoff)

$(HANDOFF_DIR)/$(1)/$(1).gds: $(call stamp,handoff-$(1)-database)
	@mkdir -p $$(@D)
	cp $(call handoff_db,$(1)).gds $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# CHAINS
# The slice's tables come first: the top's trace reads its lengths, and its
# whole-block table its flops.
HANDOFF_CHAINS_cqm_slice := $(HANDOFF_DIR)/cqm_slice/cqm_slice.chains $(HANDOFF_DIR)/cqm_slice/cqm_slice_sim.chains
HANDOFF_CHAINS_braintree_cqm := $(HANDOFF_DIR)/braintree_cqm/braintree_cqm.chains \
  $(HANDOFF_DIR)/braintree_cqm/braintree_cqm_sim.chains $(HANDOFF_DIR)/braintree_cqm/braintree_cqm_flat.chains

$(HANDOFF_CHAINS_cqm_slice) &: $(call stamp,handoff-cqm_slice-database) $(call stamp,handoff-cqm_slice-chains)
	$(call handoff_session,cqm_slice,handoff_chains,chains,CHAINS_OUT=$(HANDOFF_DIR)/cqm_slice/cqm_slice_sim.chains)

$(HANDOFF_CHAINS_braintree_cqm) &: $(HANDOFF_CHAINS_cqm_slice) \
    $(call stamp,handoff-braintree_cqm-database) $(call stamp,handoff-braintree_cqm-chains)
	$(call handoff_session,braintree_cqm,handoff_chains,chains,CHAINS_OUT=$(HANDOFF_DIR)/braintree_cqm/braintree_cqm_sim.chains \
	  SLICE_CHAINS=$(HANDOFF_DIR)/cqm_slice/cqm_slice_sim.chains SLICE_FLOPS=$(HANDOFF_DIR)/cqm_slice/cqm_slice.chains)

# TIMING VIEWS AND ABSTRACT
# The slice's are those that the top was built against, copied.
$(HANDOFF_DIR)/cqm_slice/cqm_slice.lef: $(call stamp,handoff-slice-views)
	@mkdir -p $(@D)
	cp $(SLICE_VIEWS)/cqm_slice.lef $@

$(HANDOFF_DIR)/cqm_slice/cqm_slice_%.lib: $(call stamp,handoff-slice-views)
	@mkdir -p $(@D)
	cp $(SLICE_VIEWS)/cqm_slice_$(HANDOFF_CORNER_$*).lib $@

# The top's are written one corner a session, like the slice's, from its
# own parasitics; the abstract comes with the slow model.
define handoff_top_view
$(HANDOFF_DIR)/braintree_cqm/braintree_cqm_$(1).lib $(if $(filter SS,$(1)),$(HANDOFF_DIR)/braintree_cqm/braintree_cqm.lef) &: \
    $(HANDOFF_DIR)/braintree_cqm/braintree_cqm_$(1).spef \
    $(call stamp,handoff-braintree_cqm-database) $(call stamp,handoff-braintree_cqm-views)
	$(call handoff_session,braintree_cqm,handoff_views,views_$(1),CORNER=$(HANDOFF_CORNER_$(1)))
endef

$(foreach tag,$(HANDOFF_TAGS),$(eval $(call handoff_top_view,$(tag))))

# HAND-OFF
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FILES_$(level)) $(HANDOFF_CHAINS_$(level)) \
  $(HANDOFF_DIR)/$(level)/$(level).gds $(HANDOFF_DIR)/$(level)/$(level).lef \
  $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_DIR)/$(level)/$(level)_$(tag).lib))

handoff: $(HANDOFF_FILES)
	@status=0; for file in $^; do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; status=1; }; done; \
	  exit $$status
	@echo "handoff: $(words $^) files in $(HANDOFF_DIR)"
	@$(MAKE) --no-print-directory check-pins

.PHONY: handoff
