LAYOUT_THREADS := 4
LAYOUT_LEVELS := cqm_slice braintree_cqm
LAYPNR := laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
OPENROAD := openroad -threads $(LAYOUT_THREADS) -no_splash -exit

LAYOUT_NETLIST_cqm_slice ?= build/cqm_slice/synth/cqm_slice.v
LAYOUT_NETLIST_braintree_cqm ?= build/braintree_cqm/synth/braintree_cqm.v
LAYOUT_SDC_cqm_slice ?= constraints/cqm_slice_func.sdc
LAYOUT_SDC_braintree_cqm ?= constraints/braintree_cqm_func.sdc

# The floorplan check reads the stitched placement, which CI builds; give
# CHECK_STAGE=place for the legalized one.
CHECK_STAGE ?= gpl

# The top places the slice as a block from its placed abstract and timing model.
LAYOUT_VIEWS_braintree_cqm := build/cqm_slice/place/cqm_slice.lef build/cqm_slice/place/cqm_slice_ss.lib

# $(1) level, $(2) stage folder, $(3) script. Wall time and peak memory go
# to a file beside the log.
define layout_stage
	@mkdir -p build/$(1)/$(2)
	LEVEL=$(1) NETLIST=$(LAYOUT_NETLIST_$(1)) SDC=$(LAYOUT_SDC_$(1)) \
	  /usr/bin/time -f "$(1) $(3): %e s, %M KB" -o build/$(1)/$(2)/$(3).usage \
	  $(LAYPNR) -log build/$(1)/$(2)/$(3).log flow/$(3).tcl
	@cat build/$(1)/$(2)/$(3).usage
endef

LAYOUT_SCRIPTS = flow/common.tcl flow/$(1)/settings.tcl

define layout_rules
build/$(1)/floorplan/$(1).odb: flow/floorplan.tcl $(call LAYOUT_SCRIPTS,$(1)) \
    flow/$(1)/floorplan.tcl flow/$(1)/power.tcl $(LAYOUT_NETLIST_$(1)) $(LAYOUT_SDC_$(1)) $(LAYOUT_VIEWS_$(1))
	$(call layout_stage,$(1),floorplan,floorplan)

build/$(1)/scan/$(1).odb: build/$(1)/floorplan/$(1).odb flow/scan_swap.tcl $(call LAYOUT_SCRIPTS,$(1))
	$(call layout_stage,$(1),scan,scan_swap)

build/$(1)/global_place/$(1).odb: build/$(1)/scan/$(1).odb flow/global_place.tcl $(call LAYOUT_SCRIPTS,$(1))
	$(call layout_stage,$(1),global_place,global_place)

build/$(1)/gpl/$(1).odb: build/$(1)/global_place/$(1).odb flow/scan_stitch.tcl $(call LAYOUT_SCRIPTS,$(1))
	$(call layout_stage,$(1),gpl,scan_stitch)

build/$(1)/place/$(1).odb: build/$(1)/gpl/$(1).odb flow/detail_place.tcl $(call LAYOUT_SCRIPTS,$(1))
	$(call layout_stage,$(1),place,detail_place)

floorplan-$(1): build/$(1)/floorplan/$(1).odb
gpl-$(1): build/$(1)/gpl/$(1).odb
place-$(1): build/$(1)/place/$(1).odb

picture-$(1): build/$(1)/place/$(1).odb flow/picture.tcl
	LEVEL=$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

check-floorplan-$(1): build/$(1)/$(CHECK_STAGE)/$(1).odb scripts/check_floorplan.tcl
	LEVEL=$(1) STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: floorplan-$(1) gpl-$(1) place-$(1) picture-$(1) check-floorplan-$(1)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))

# The slice's abstract and timing model come from its placed database.
build/cqm_slice/place/cqm_slice.lef build/cqm_slice/place/cqm_slice_ss.lib &: build/cqm_slice/place/cqm_slice.odb flow/abstract.tcl $(call LAYOUT_SCRIPTS,cqm_slice)
	$(call layout_stage,cqm_slice,place,abstract)

place-cqm_slice: build/cqm_slice/place/cqm_slice.lef

# The check must fail on a stitched slice with its first SRAM mirrored and
# wr_valid moved to the south edge.
check-floorplan-fault: build/cqm_slice/gpl/cqm_slice.odb scripts/check_floorplan.tcl
	@mkdir -p build/cqm_slice/fault
	awk '/^    - .* fake[a-z0-9_]* \+ FIXED/ && !done {sub(/\) N ;/, ") FN ;"); done = 1} {print}' \
	  build/cqm_slice/gpl/cqm_slice.def | \
	  awk '/^    - wr_valid \+ NET/ {pin = 1} pin && /PLACED/ {sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 20000 0 )"); pin = 0} {print}' \
	  > build/cqm_slice/fault/cqm_slice.def
	if LEVEL=cqm_slice STAGE=gpl DEF=build/cqm_slice/fault/cqm_slice.def $(OPENROAD) scripts/check_floorplan.tcl \
	    > build/cqm_slice/fault/check.log 2>&1; then \
	  echo "check_floorplan passed a faulty layout"; exit 1; fi
	grep -E '^FAIL' build/cqm_slice/fault/check.log

.PHONY: check-floorplan-fault
