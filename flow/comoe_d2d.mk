# Comoe-D2D top level

comoe_slice_BUILD ?= build/comoe_slice
SLICE_VIEWS ?= build/comoe_slice/views
export SLICE_VIEWS

PHY_VIEWS := views/phy/comoe_phy.lef views/phy/comoe_phy_ss.lib views/phy/comoe_phy_tt.lib views/phy/comoe_phy_ff.lib
SLICE_TOP_VIEWS := $(SLICE_VIEWS)/comoe_slice.lef $(SLICE_VIEWS)/comoe_slice_SS.lib $(SLICE_VIEWS)/comoe_slice_TT.lib $(SLICE_VIEWS)/comoe_slice_FF.lib

comoe_d2d_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
comoe_d2d_BLACKBOX_LIBS ?= $(SLICE_VIEWS)/comoe_slice_SS.lib views/phy/comoe_phy_ss.lib
comoe_d2d_DEPS ?= $(PHY_VIEWS) $(SLICE_TOP_VIEWS)

# the top is synthesized against the placed slice's views
build/comoe_d2d/1_synth.stamp: $(SLICE_TOP_VIEWS) $(PHY_VIEWS)

.PHONY: top top-floorplan phy-views clean-top
top: build/comoe_d2d/3_place.odb
top-floorplan: build/comoe_d2d/2_floorplan.odb
phy-views: $(PHY_VIEWS)

$(PHY_VIEWS) &: scripts/gen_phy_views.py
	$(PYTHON) scripts/gen_phy_views.py --out views/phy

clean-top:
	rm -rf build/comoe_d2d/[0-9]_* build/comoe_d2d/reports build/comoe_d2d/logs

# the top's own clock, route and finish steps
build/comoe_d2d/4_cts.stamp: private FLOW_LIB += flow/comoe_d2d/clock_groups.tcl flow/comoe_d2d/cts_report.tcl $(SLICE_TOP_VIEWS)
build/comoe_d2d/5_route.stamp: private FLOW_LIB += flow/comoe_d2d/clock_groups.tcl flow/comoe_d2d/global_route_report.tcl flow/comoe_d2d/route_report.tcl
build/comoe_d2d/6_finish.stamp: private FLOW_LIB += flow/comoe_d2d/clock_groups.tcl flow/comoe_d2d/finish_report.tcl

# The top's third ECO round ends with a clock trim on the routed wires
# (flow/comoe_d2d/clock_trim.tcl), which swaps tree buffers only.
build/comoe_d2d/5_4_eco.stamp: build/comoe_d2d/5_3_eco.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(FLOW_LIB) flow/lib/extract.tcl flow/lib/timing_eco.tcl flow/comoe_d2d/eco_setup.tcl \
	  flow/comoe_d2d/clock_groups.tcl flow/comoe_d2d/clock_trim.tcl constraints/comoe_d2d.func.sdc $(wildcard constraints/comoe_d2d.flow.sdc) \
	  --settings "flow/comoe_d2d/setup.tcl:fill"

build/comoe_d2d/5_4_eco.odb: build/comoe_d2d/5_4_eco.stamp
	DESIGN=comoe_d2d BUILD_DIR=$(@D) EXTRACT_STAGE=5_3_eco $(OPENROAD) flow/lib/extract.tcl 2>&1 | tee $(@D)/logs/5_3_eco_extract.log
	DESIGN=comoe_d2d BUILD_DIR=$(@D) ECO_SOURCE=5_3_eco ECO_STAGE=5_4_eco $(OPENROAD) flow/lib/timing_eco.tcl 2>&1 | tee $(@D)/logs/5_4_eco.log
	DESIGN=comoe_d2d BUILD_DIR=$(@D) $(OPENROAD) flow/comoe_d2d/clock_trim.tcl 2>&1 | tee $(@D)/logs/5_4_eco_trim.log

.PHONY: top-route top-gds
top-route: build/comoe_d2d/5_route.odb
top-gds: build/comoe_d2d/6_final.gds

# The slices and the PHY stay black boxes in the top's own GDS.
build/comoe_d2d/6_final.gds: build/comoe_d2d/6_final.odb scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def_file=$(@D)/6_final.def -rd top_cell=comoe_d2d -rd gds_out=$@ \
	  -rd tech=$(ASAP7_DIR)/KLayout/asap7.lyt -rd lefs="$(ASAP7_LEFS) $(SLICE_VIEWS)/comoe_slice.lef views/phy/comoe_phy.lef" \
	  -rd gds_files="$(ASAP7_GDS)" -rd black_boxes="comoe_slice comoe_phy" 2>&1 | tee $(@D)/logs/6_finish_gds.log

# Sign-off holds each slice instance's layout to the slice's own GDS, so it
# reads the top with the slice's layout merged in.
top-gds: build/comoe_d2d/6_final_merged.gds
build/comoe_d2d/6_final_merged.gds: build/comoe_d2d/6_final.gds $(comoe_slice_BUILD)/6_final.gds scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd parent_gds=$< -rd block_gds=$(comoe_slice_BUILD)/6_final.gds -rd gds_out=$@ \
	  -rd black_boxes="comoe_phy $(comoe_slice_MACROS)" 2>&1 | tee $(@D)/logs/6_finish_merge.log

# Where the global route overflows, by layer, gcell, region and net
# (not a stage: it reads the routed database and the route log).
.PHONY: top-overflow
top-overflow:
	DESIGN=comoe_d2d BUILD_DIR=build/comoe_d2d $(OPENROAD) flow/comoe_d2d/gcell_overflow.tcl 2>&1 | tee build/comoe_d2d/logs/5_route_gcell_overflow.log; exit $${PIPESTATUS[0]}
