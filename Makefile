# Comoe-D2D implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
# One thread count for every stage. The placer and the router give other
# results at another count (top-16 at global route: -16.0 ps at 8 threads,
# -104.3 ps at 10), so a rebuild repeats only with the count pinned here.
override THREADS := 8
export THREADS
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON ?= openroad -no_splash -threads $(THREADS) -exit -python

comoe_slice_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
comoe_slice_DEPS ?=

FLOW_LIB := flow/lib/common.tcl flow/lib/checks.tcl
VIEW_CORNERS := SS TT FF
SLICE_VIEW_SOURCE ?= 6_final
SLICE_VIEWS_OUT := build/comoe_slice/views/comoe_slice.lef $(foreach corner,$(VIEW_CORNERS),build/comoe_slice/views/comoe_slice_$(corner).lib)
BACK_END_SETTINGS := clock tree,global route,fill
LATER_SETTINGS := floorplan,pins,power grid,routing,placement,scan,$(BACK_END_SETTINGS)

# kit files for the GDS
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_GDS = $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
comoe_slice_MACROS ?= fakeram7_64x256 fakeram_256x64

.PHONY: all slice slice-route slice-gds slice-views ci-slice clean-slice FORCE
all: slice-views slice-gds

slice: build/comoe_slice/3_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py build/comoe_slice/3_place.odb flow/comoe_slice/setup.tcl
slice-route: build/comoe_slice/5_route.odb
slice-gds: build/comoe_slice/6_final.gds build/comoe_slice/6_final.png
slice-views: $(SLICE_VIEWS_OUT)

ci-slice: build/comoe_slice/3_1_global.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py build/comoe_slice/3_1_global.odb flow/comoe_slice/setup.tcl

clean-slice:
	rm -rf build/comoe_slice/[0-9]_* build/comoe_slice/views build/comoe_slice/views.stamp build/comoe_slice/reports build/comoe_slice/logs

synth-%: build/%/1_synth.v ;
floorplan-%: build/%/2_floorplan.odb ;
place-%: build/%/3_place.odb ;
cts-%: build/%/4_cts.odb ;
route-%: build/%/5_route.odb ;
eco-%: build/%/5_4_eco.odb ;
finish-%: build/%/6_final.odb ;

build/%/1_synth.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $($*_RTL) $($*_DEPS) flow/synth/synth.tcl --settings "flow/$*/setup.tcl:$(LATER_SETTINGS)"

build/%/1_synth.v: build/%/1_synth.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	DESIGN=$* BUILD_DIR=$(@D) RTL_FILES="$($*_RTL)" BLACKBOX_LIBS="$($*_BLACKBOX_LIBS)" \
	  $(YOSYS) -c flow/synth/synth.tcl > $(@D)/logs/1_synth.log
	@grep -E "^ +[0-9]+ .* cells$$" $(@D)/reports/synth_stat.txt | tail -1

build/%/2_floorplan.stamp: build/%/1_synth.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $($*_DEPS) $(FLOW_LIB) flow/lib/floorplan.tcl flow/$*/floorplan.tcl constraints/$*.func.sdc --settings "flow/$*/setup.tcl:$(BACK_END_SETTINGS)"

build/%/2_floorplan.odb: build/%/2_floorplan.stamp
	DESIGN=$* BUILD_DIR=$(@D) $(OPENROAD) flow/lib/floorplan.tcl 2>&1 | tee $(@D)/logs/2_floorplan.log

build/%/3_1_global.stamp: build/%/2_floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(FLOW_LIB) flow/lib/scan.tcl flow/lib/global_place.tcl $(wildcard flow/$*/global_place.tcl) constraints/$*.func.sdc $(wildcard constraints/$*.flow.sdc) --settings "flow/$*/setup.tcl:$(BACK_END_SETTINGS)"

# A level may add a step of its own after global placement (the top: repeaters beside the slices' far-reaching outputs).
build/%/3_1_global.odb: build/%/3_1_global.stamp
	DESIGN=$* BUILD_DIR=$(@D) $(OPENROAD) flow/lib/global_place.tcl 2>&1 | tee $(@D)/logs/3_1_global.log
	if [ -f flow/$*/global_place.tcl ]; then DESIGN=$* BUILD_DIR=$(@D) $(OPENROAD) flow/$*/global_place.tcl 2>&1 | tee $(@D)/logs/3_1_global_level.log; fi

build/%/3_place.stamp: build/%/3_1_global.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(FLOW_LIB) flow/lib/place.tcl constraints/$*.func.sdc $(wildcard constraints/$*.flow.sdc) --settings "flow/$*/setup.tcl:$(BACK_END_SETTINGS)"

build/%/3_place.odb: build/%/3_place.stamp
	DESIGN=$* BUILD_DIR=$(@D) $(OPENROAD) flow/lib/place.tcl 2>&1 | tee $(@D)/logs/3_place.log

build/%/4_cts.stamp: build/%/3_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(FLOW_LIB) flow/lib/cts.tcl flow/lib/scan.tcl flow/lib/restitch.tcl flow/$*/clock.tcl constraints/$*.func.sdc $(wildcard constraints/$*.flow.sdc) --settings "flow/$*/setup.tcl:global route,fill"

build/%/4_cts.odb: build/%/4_cts.stamp
	DESIGN=$* BUILD_DIR=$(@D) $(OPENROAD) flow/lib/cts.tcl 2>&1 | tee $(@D)/logs/4_cts.log

build/%/5_route.stamp: build/%/4_cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(FLOW_LIB) flow/lib/route.tcl constraints/$*.func.sdc $(wildcard constraints/$*.flow.sdc) --settings "flow/$*/setup.tcl:fill"

build/%/5_route.odb: build/%/5_route.stamp
	DESIGN=$* BUILD_DIR=$(@D) $(OPENROAD) flow/lib/route.tcl 2>&1 | tee $(@D)/logs/5_route.log

# The last timing misses are repaired on the routed database.
build/%/5_2_eco.stamp: build/%/5_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(FLOW_LIB) flow/lib/timing_eco.tcl $(wildcard flow/$*/eco_setup.tcl) constraints/$*.func.sdc $(wildcard constraints/$*.flow.sdc) --settings "flow/$*/setup.tcl:fill"

build/%/5_2_eco.odb: build/%/5_2_eco.stamp
	DESIGN=$* BUILD_DIR=$(@D) $(OPENROAD) flow/lib/timing_eco.tcl 2>&1 | tee $(@D)/logs/5_2_eco.log

# A second round works from the first one's extracted wires, since the first
# reroutes the nets of the cells that it adds or resizes (slice-10: an output
# missed by 26.7 ps and 24 pins over the slew limit after one round).
build/%/5_3_eco.stamp: build/%/5_2_eco.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(FLOW_LIB) flow/lib/extract.tcl flow/lib/timing_eco.tcl $(wildcard flow/$*/eco_setup.tcl) constraints/$*.func.sdc $(wildcard constraints/$*.flow.sdc) --settings "flow/$*/setup.tcl:fill"

build/%/5_3_eco.odb: build/%/5_3_eco.stamp
	DESIGN=$* BUILD_DIR=$(@D) EXTRACT_STAGE=5_2_eco $(OPENROAD) flow/lib/extract.tcl 2>&1 | tee $(@D)/logs/5_2_eco_extract.log
	DESIGN=$* BUILD_DIR=$(@D) ECO_SOURCE=5_2_eco ECO_STAGE=5_3_eco $(OPENROAD) flow/lib/timing_eco.tcl 2>&1 | tee $(@D)/logs/5_3_eco.log

# A third round repairs what the second one's rerouting moved (slice-19: the
# clock twin that the second round placed made one scan hop in the hazard
# queue miss hold at FF by 3.0 ps).
build/%/5_4_eco.stamp: build/%/5_3_eco.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(FLOW_LIB) flow/lib/extract.tcl flow/lib/timing_eco.tcl $(wildcard flow/$*/eco_setup.tcl) constraints/$*.func.sdc $(wildcard constraints/$*.flow.sdc) --settings "flow/$*/setup.tcl:fill"

build/%/5_4_eco.odb: build/%/5_4_eco.stamp
	DESIGN=$* BUILD_DIR=$(@D) EXTRACT_STAGE=5_3_eco $(OPENROAD) flow/lib/extract.tcl 2>&1 | tee $(@D)/logs/5_3_eco_extract.log
	DESIGN=$* BUILD_DIR=$(@D) ECO_SOURCE=5_3_eco ECO_STAGE=5_4_eco $(OPENROAD) flow/lib/timing_eco.tcl 2>&1 | tee $(@D)/logs/5_4_eco.log

build/%/6_finish.stamp: build/%/5_4_eco.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(FLOW_LIB) flow/lib/finish.tcl flow/$*/setup.tcl constraints/$*.func.sdc $(wildcard constraints/$*.flow.sdc)

build/%/6_final.odb: build/%/6_finish.stamp
	DESIGN=$* BUILD_DIR=$(@D) $(OPENROAD) flow/lib/finish.tcl 2>&1 | tee $(@D)/logs/6_finish.log

build/%/6_final.gds: build/%/6_final.odb scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def_file=$(@D)/6_final.def -rd top_cell=$* -rd gds_out=$@ \
	  -rd tech=$(ASAP7_DIR)/KLayout/asap7.lyt -rd lefs="$(ASAP7_LEFS) $(foreach macro,$($*_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)" \
	  -rd gds_files="$(ASAP7_GDS)" -rd black_boxes="$($*_MACROS)" 2>&1 | tee $(@D)/logs/6_finish_gds.log

build/%/6_final.png: build/%/6_final.gds scripts/layout_png.py
	klayout -zz -r scripts/layout_png.py -rd gds=$< -rd lyp=$(ASAP7_DIR)/KLayout/asap7.lyp -rd out=$@ 2>&1 | tee $(@D)/logs/6_finish_png.log

build/comoe_slice/views.stamp: build/comoe_slice/$(SLICE_VIEW_SOURCE).odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(FLOW_LIB) flow/lib/views.tcl flow/comoe_slice/setup.tcl flow/comoe_slice/views_setup.tcl constraints/comoe_slice.func.sdc --setting source=$(SLICE_VIEW_SOURCE)

$(SLICE_VIEWS_OUT) &: build/comoe_slice/views.stamp
	@mkdir -p build/comoe_slice/views
	for corner in $(VIEW_CORNERS); do \
	  DESIGN=comoe_slice BUILD_DIR=build/comoe_slice CORNER=$$corner VIEW_SOURCE=$(SLICE_VIEW_SOURCE) \
	    $(OPENROAD) flow/lib/views.tcl 2>&1 | tee build/comoe_slice/logs/views_$$corner.log || exit 1; \
	done

# The slice's views from its tree stage, in a folder of their own, let the top
# start while the slice routes: make top-gds SLICE_VIEWS=build/comoe_slice/views_4_cts.
# Sign-off of the top reads the final views.
SLICE_EARLY_VIEWS_OUT := build/comoe_slice/views_4_cts/comoe_slice.lef $(foreach corner,$(VIEW_CORNERS),build/comoe_slice/views_4_cts/comoe_slice_$(corner).lib)
.PHONY: slice-early-views
slice-early-views: $(SLICE_EARLY_VIEWS_OUT)

build/comoe_slice/views_4_cts.stamp: build/comoe_slice/4_cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(FLOW_LIB) flow/lib/views.tcl flow/comoe_slice/setup.tcl flow/comoe_slice/views_setup.tcl constraints/comoe_slice.func.sdc --setting source=4_cts

$(SLICE_EARLY_VIEWS_OUT) &: build/comoe_slice/views_4_cts.stamp
	@mkdir -p build/comoe_slice/views_4_cts build/comoe_slice/logs
	for corner in $(VIEW_CORNERS); do \
	  DESIGN=comoe_slice BUILD_DIR=build/comoe_slice CORNER=$$corner VIEW_SOURCE=4_cts VIEW_DIR=build/comoe_slice/views_4_cts \
	    $(OPENROAD) flow/lib/views.tcl 2>&1 | tee build/comoe_slice/logs/views_4_cts_$$corner.log || exit 1; \
	done

# the top's own views for the chip, from its final database
TOP_VIEWS_OUT := build/comoe_d2d/views/comoe_d2d.lef $(foreach corner,$(VIEW_CORNERS),build/comoe_d2d/views/comoe_d2d_$(corner).lib)

build/comoe_d2d/views.stamp: build/comoe_d2d/6_final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(FLOW_LIB) flow/lib/views.tcl flow/comoe_d2d/setup.tcl flow/comoe_d2d/views_setup.tcl constraints/comoe_d2d.func.sdc --setting source=6_final

$(TOP_VIEWS_OUT) &: build/comoe_d2d/views.stamp
	@mkdir -p build/comoe_d2d/views
	for corner in $(VIEW_CORNERS); do \
	  DESIGN=comoe_d2d BUILD_DIR=build/comoe_d2d CORNER=$$corner VIEW_SOURCE=6_final \
	    $(OPENROAD) flow/lib/views.tcl 2>&1 | tee build/comoe_d2d/logs/views_$$corner.log || exit 1; \
	done

.PHONY: signoff

# Every level from its RTL to GDS, then the sign-off command and the project's own checks.
# A sign-off run ends OPEN or FAIL while misses stand; the log of each is the next work.
# Each part runs whatever the one before it gave, and the target fails at the
# end if any of them failed, so that one run shows every miss.
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 10
signoff: handoff
	status=0; \
	$(SIGNOFF) run signoff/comoe_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/comoe_slice $(SIGNOFF_ARGS) 2>&1 | tee build/signoff_comoe_slice.log || status=1; \
	$(SIGNOFF) run signoff/comoe_d2d.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/comoe_d2d $(SIGNOFF_ARGS) 2>&1 | tee build/signoff_comoe_d2d.log || status=1; \
	$(MAKE) -k scan-sim xsim targets flat-timing 2>&1 | tee build/signoff_checks.log || status=1; \
	exit $$status

FORCE:

-include flow/comoe_d2d.mk

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model/murphi BUILD=$(CURDIR)/build/model
-include flow/ci.mk
-include flow/sim.mk
-include flow/targets.mk
-include flow/handoff.mk
build/comoe_slice/3_1_global.stamp build/comoe_slice/3_place.stamp: private FLOW_LIB += constraints/comoe_slice.flow.sdc

# Placed layout pictures
build/%/3_place.png: build/%/3_place.odb scripts/def_png.py
	DB=$< DEF=$(@D)/3_place.def $(OPENROAD) flow/lib/write_def.tcl > $(@D)/logs/3_place_def.log
	klayout -zz -r scripts/def_png.py -rd def_file=$(@D)/3_place.def -rd "lefs=$(ASAP7_LEFS) $(foreach macro,$($*_MACROS),$(ASAP7_DIR)/lef/$(macro).lef) $($*_PICTURE_LEFS)" -rd out=$@ -rd width=600 | tee $(@D)/logs/3_place_png.log
comoe_d2d_PICTURE_LEFS = build/comoe_slice/views/comoe_slice.lef views/phy/comoe_phy.lef
