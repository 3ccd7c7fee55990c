LAYOUT_THREADS := 4

# laypnr settings beyond OpenROAD's commands, read by the stages from the
# clock tree on.
LAYOUT_HOOK := tools/hooks/layout.tcl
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

# The top places the slice as a block from the routed slice's abstract and
# timing models (synthesis of the top still reads the placed slice's model).
SLICE_VIEWS := build/cqm_slice/views
LAYOUT_VIEWS_braintree_cqm := $(SLICE_VIEWS)/cqm_slice.lef \
  $(SLICE_VIEWS)/cqm_slice_slow.lib $(SLICE_VIEWS)/cqm_slice_typical.lib $(SLICE_VIEWS)/cqm_slice_fast.lib

# $(1) level, $(2) stage folder, $(3) script. Wall time and peak memory go
# to a file beside the log.
define layout_stage
	@mkdir -p build/$(1)/$(2)
	LEVEL=$(1) NETLIST=$(LAYOUT_NETLIST_$(1)) SDC=$(LAYOUT_SDC_$(1)) LAYOUT_HOOK=$(LAYOUT_HOOK) \
	  /usr/bin/time -f "$(1) $(3): %e s, %M KB" -o build/$(1)/$(2)/$(3).usage \
	  $(LAYPNR) -log build/$(1)/$(2)/$(3).log flow/$(3).tcl
	@cat build/$(1)/$(2)/$(3).usage
endef

LAYOUT_SCRIPTS = flow/common.tcl flow/$(1)/settings.tcl

# The slice's timing views are written from its functional constraints.
SLICE_VIEWS_SDC := constraints/cqm_slice_func.sdc
SLICE_VIEWS_SDC_FILES := $(SLICE_VIEWS_SDC) constraints/cqm_slice_ports.sdc constraints/common_ports.sdc \
  constraints/common_derates.sdc

# A stage's own scripts and settings, as a content stamp (see the Makefile):
# $(call layout_inputs,LEVEL,SCRIPT). The floorplan also reads the level's
# floorplan and grid and the level's own and common SDC files.
LAYOUT_STAGE_SCRIPTS := floorplan scan_swap global_place scan_stitch detail_place abstract \
  clock_tree global_route detail_route finish eco views
layout_stage_files = flow/$(2).tcl $(call LAYOUT_SCRIPTS,$(1)) \
  $(if $(filter floorplan,$(2)),flow/$(1)/floorplan.tcl flow/$(1)/power.tcl \
    $(wildcard constraints/$(1)_*.sdc constraints/common_*.sdc)) \
  $(if $(filter views,$(2)),$(SLICE_VIEWS_SDC_FILES))
$(foreach level,$(LAYOUT_LEVELS),$(foreach script,$(LAYOUT_STAGE_SCRIPTS),\
  $(eval $(call content_stamp,layout-$(level)-$(script),$(call layout_stage_files,$(level),$(script))))))
layout_inputs = $(call stamp,layout-$(1)-$(2))

define layout_rules
build/$(1)/floorplan/$(1).odb: $(call layout_inputs,$(1),floorplan) $(LAYOUT_NETLIST_$(1)) $(LAYOUT_VIEWS_$(1))
	$(call layout_stage,$(1),floorplan,floorplan)

build/$(1)/scan/$(1).odb: build/$(1)/floorplan/$(1).odb $(call layout_inputs,$(1),scan_swap)
	$(call layout_stage,$(1),scan,scan_swap)

build/$(1)/global_place/$(1).odb: build/$(1)/scan/$(1).odb $(call layout_inputs,$(1),global_place)
	$(call layout_stage,$(1),global_place,global_place)

build/$(1)/gpl/$(1).odb: build/$(1)/global_place/$(1).odb $(call layout_inputs,$(1),scan_stitch)
	$(call layout_stage,$(1),gpl,scan_stitch)

build/$(1)/place/$(1).odb: build/$(1)/gpl/$(1).odb $(call layout_inputs,$(1),detail_place)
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
build/cqm_slice/place/cqm_slice.lef build/cqm_slice/place/cqm_slice_ss.lib &: build/cqm_slice/place/cqm_slice.odb $(call layout_inputs,cqm_slice,abstract)
	$(call layout_stage,cqm_slice,place,abstract)

place-cqm_slice: build/cqm_slice/place/cqm_slice.lef

# The check must fail on a stitched slice with its first SRAM mirrored,
# wr_valid moved to the south edge and the reserved band cut to a third of
# the slice's height, where the straps leave too few tracks free.
check-floorplan-fault: build/cqm_slice/gpl/cqm_slice.odb scripts/check_floorplan.tcl
	@mkdir -p build/cqm_slice/fault
	awk '/^    - .* fake[a-z0-9_]* \+ FIXED/ && !done {sub(/\) N ;/, ") FN ;"); done = 1} {print}' \
	  build/cqm_slice/gpl/cqm_slice.def | \
	  awk '/^    - wr_valid \+ NET/ {pin = 1} pin && /PLACED/ {sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 20000 0 )"); pin = 0} {print}' | \
	  awk '/^    - LAYER M6 RECT/ {sub(/RECT \( 0 [0-9]+ \)/, "RECT ( 0 85760 )")} {print}' \
	  > build/cqm_slice/fault/cqm_slice.def
	if LEVEL=cqm_slice STAGE=gpl DEF=build/cqm_slice/fault/cqm_slice.def $(OPENROAD) scripts/check_floorplan.tcl \
	    > build/cqm_slice/fault/check.log 2>&1; then \
	  echo "check_floorplan passed a faulty layout"; exit 1; fi
	grep -E '^FAIL' build/cqm_slice/fault/check.log
	grep -q -E '^FAIL reserved-band' build/cqm_slice/fault/check.log

# The top's check must fail on a stitched top with two of slice 1's scan
# inputs swapped.
check-floorplan-top-fault: build/braintree_cqm/gpl/braintree_cqm.odb scripts/check_floorplan.tcl
	@mkdir -p build/braintree_cqm/fault
	sed -e 's/( u_slice1 scan_in\[0\] )/( u_slice1 SWAPPED )/' -e 's/( u_slice1 scan_in\[1\] )/( u_slice1 scan_in[0] )/' \
	  -e 's/( u_slice1 SWAPPED )/( u_slice1 scan_in[1] )/' build/braintree_cqm/gpl/braintree_cqm.def \
	  > build/braintree_cqm/fault/braintree_cqm.def
	if LEVEL=braintree_cqm STAGE=gpl DEF=build/braintree_cqm/fault/braintree_cqm.def $(OPENROAD) scripts/check_floorplan.tcl \
	    > build/braintree_cqm/fault/check.log 2>&1; then \
	  echo "check_floorplan passed a faulty top"; exit 1; fi
	grep -E '^FAIL slice-chains' build/braintree_cqm/fault/check.log

.PHONY: check-floorplan-fault check-floorplan-top-fault

# CLOCK TREE, ROUTING AND FINISH

KIT := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELLS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_cqm_slice := $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeregfile_128x64.lef
GDS_LEFS_braintree_cqm := $(KIT)/lef/fakeram7_2048x39.lef $(KIT)/lef/fakeram7_256x32.lef $(SLICE_VIEWS)/cqm_slice.lef
GDS_BLOCKS_braintree_cqm := build/cqm_slice/final/cqm_slice.gds

# The kit ships no layout for its SRAMs, which stay black boxes.
GDS_EMPTY := fake*

# $(1) level, $(2) stage folder with the DEF.
define merge_gds
	/usr/bin/time -f "$(1) merge_gds: %e s, %M KB" -o build/$(1)/$(2)/merge_gds.usage \
	  $(PYTHON_EXE) flow/merge_gds.py --def build/$(1)/$(2)/$(1).def --tech $(KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS) $(GDS_LEFS_$(1))) \
	  $(addprefix --gds ,$(GDS_CELLS) $(GDS_BLOCKS_$(1))) \
	  --allow-empty '$(GDS_EMPTY)' --output build/$(1)/$(2)/$(1).gds > build/$(1)/$(2)/merge_gds.log 2>&1 \
	  || { cat build/$(1)/$(2)/merge_gds.log; exit 1; }
	@cat build/$(1)/$(2)/merge_gds.usage
endef

define route_rules
build/$(1)/cts/$(1).odb: build/$(1)/place/$(1).odb $(call layout_inputs,$(1),clock_tree)
	$(call layout_stage,$(1),cts,clock_tree)

build/$(1)/groute/$(1).odb: build/$(1)/cts/$(1).odb $(call layout_inputs,$(1),global_route)
	$(call layout_stage,$(1),groute,global_route)

build/$(1)/route/$(1).odb: build/$(1)/groute/$(1).odb $(call layout_inputs,$(1),detail_route)
	$(call layout_stage,$(1),route,detail_route)

build/$(1)/final/$(1).odb build/$(1)/final/$(1).def build/$(1)/final/$(1).spef &: \
    build/$(1)/route/$(1).odb $(call layout_inputs,$(1),finish)
	$(call layout_stage,$(1),final,finish)

build/$(1)/final/$(1).gds: build/$(1)/final/$(1).def flow/merge_gds.py $(GDS_LEFS_$(1)) $(GDS_BLOCKS_$(1))
	$(call merge_gds,$(1),final)

build/$(1)/eco/$(1).odb build/$(1)/eco/$(1).def &: build/$(1)/final/$(1).odb $(call layout_inputs,$(1),eco)
	$(call layout_stage,$(1),eco,eco)

build/$(1)/eco/$(1).gds: build/$(1)/eco/$(1).def flow/merge_gds.py $(GDS_LEFS_$(1)) $(GDS_BLOCKS_$(1))
	$(call merge_gds,$(1),eco)

cts-$(1): build/$(1)/cts/$(1).odb
route-$(1): build/$(1)/route/$(1).odb
final-$(1): build/$(1)/final/$(1).gds
eco-$(1): build/$(1)/eco/$(1).gds

picture-routed-$(1): build/$(1)/final/$(1).def flow/picture.tcl
	LEVEL=$(1) STAGE=final IMAGE=doc/img/$(1)_routed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

.PHONY: cts-$(1) route-$(1) final-$(1) eco-$(1) picture-routed-$(1)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call route_rules,$(level))))

# SLICE VIEWS

# Each corner's timing model in a session of its own; the abstract comes with
# the slow one.

define slice_view
$(SLICE_VIEWS)/cqm_slice_$(1).lib: build/cqm_slice/final/cqm_slice.odb build/cqm_slice/final/cqm_slice.spef \
    $(call layout_inputs,cqm_slice,views)
	@mkdir -p $(SLICE_VIEWS)
	LEVEL=cqm_slice CORNER=$(1) SDC=$(SLICE_VIEWS_SDC) \
	  /usr/bin/time -f "cqm_slice views $(1): %e s, %M KB" -o $(SLICE_VIEWS)/views_$(1).usage \
	  $(LAYPNR) -log $(SLICE_VIEWS)/views_$(1).log flow/views.tcl
	@cat $(SLICE_VIEWS)/views_$(1).usage
endef

$(foreach corner,slow typical fast,$(eval $(call slice_view,$(corner))))

$(SLICE_VIEWS)/cqm_slice.lef: $(SLICE_VIEWS)/cqm_slice_slow.lib

views-cqm_slice: $(LAYOUT_VIEWS_braintree_cqm)

.PHONY: views-cqm_slice
