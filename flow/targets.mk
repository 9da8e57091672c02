# Own target checks and flat timing

STA ?= sta -no_splash -exit
SLICE_TARGET_DB ?= build/comoe_slice/6_final.odb
TOP_TARGET_DB ?= build/comoe_d2d/6_final.odb
# The static IR of each level comes from a sign-off report of the same databases
# (by default those of `make signoff`); name another run's report when the
# levels were signed off elsewhere.
SLICE_IR_REPORT ?= build/signoff/comoe_slice/report.json
TOP_IR_REPORT ?= build/signoff/comoe_d2d/report.json

.PHONY: targets flat-timing slice-index

targets: slice-index
	$(PYTHON) scripts/targets.py --slice-db $(SLICE_TARGET_DB) --top-db $(TOP_TARGET_DB) --slice-ir $(SLICE_IR_REPORT) --top-ir $(TOP_IR_REPORT) --out build/targets

# The proof behind the slice SDC's exception on slice_index: every bit is tied
# to the slice's number in the top's database. The self-test then rewires one
# bit in memory and requires the check to fail.
slice-index:
	$(OPENROAD_PYTHON) scripts/check_slice_index.py $(TOP_TARGET_DB) --self-test

# Routed levels are timed on their extracted parasitics. An earlier stage, such
# as FLAT_SOURCE=3_place, is timed on parasitics estimated from placement.
FLAT_SOURCE ?= 6_final
FLAT_OUT := build/flat/$(FLAT_SOURCE)
FLAT_SUMMARIES := $(foreach run,func_SS func_FF shift_SS shift_FF,$(FLAT_OUT)/$(run).summary)
ifeq ($(FLAT_SOURCE),6_final)
flat_netlist = build/$(1)/6_final.v
flat_spef = build/$(1)/6_final.spef
FLAT_ESTIMATED := 0
else
flat_netlist = $(FLAT_OUT)/$(1).v
flat_spef = $(FLAT_OUT)/$(1).spef
FLAT_ESTIMATED := 1
endif
FLAT_CLOCK_TREE := $(if $(filter 1_% 2_% 3_%,$(FLAT_SOURCE)),0,1)
FLAT_INPUTS := $(foreach level,comoe_slice comoe_d2d,$(call flat_netlist,$(level)) $(call flat_spef,$(level)))

# Port delays count from the register that sign-off takes, which the top's
# func SDC names once it is resolved on the top's routed database, per corner.
FLAT_REFERENCES := $(if $(filter 6_final,$(FLAT_SOURCE)),$(FLAT_OUT)/reference_func_SS.sdc $(FLAT_OUT)/reference_func_FF.sdc)

# The register is the top's own, so the file is made again whenever the top's
# routed database or its parasitics change (release 1.1 left one in place that
# named a register of top-15 when top-16 was timed).
$(FLAT_OUT)/reference_func_%.sdc: flow/lib/handoff_sdc.tcl constraints/comoe_d2d.func.sdc build/comoe_d2d/6_final.odb build/comoe_d2d/6_final.spef
	@mkdir -p $(@D)
	DESIGN=comoe_d2d BUILD_DIR=build/comoe_d2d HANDOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_SPEF=build/comoe_d2d/6_final.spef HANDOFF_SDC=$@ \
	  $(OPENROAD) flow/lib/handoff_sdc.tcl > $(FLAT_OUT)/reference_func_$*.log 2>&1 || { tail -5 $(FLAT_OUT)/reference_func_$*.log; exit 1; }
	@grep "^# clock reference" $@

flat-timing: $(FLAT_SUMMARIES)
	@cat $^
	@! grep -l MISSED $^

$(FLAT_SUMMARIES): $(FLAT_OUT)/%.summary: $(FLAT_INPUTS) $(FLAT_REFERENCES) flow/lib/flat_timing.tcl constraints/comoe_d2d.func.sdc constraints/comoe_d2d.shift.sdc
	@mkdir -p $(@D)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(FLAT_OUT) \
	  FLAT_REFERENCE_SDC=$(if $(FLAT_REFERENCES),$(FLAT_OUT)/reference_func_$(word 2,$(subst _, ,$*)).sdc) \
	  FLAT_ESTIMATED=$(FLAT_ESTIMATED) FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	  FLAT_SLICE_NETLIST=$(call flat_netlist,comoe_slice) FLAT_SLICE_SPEF=$(call flat_spef,comoe_slice) \
	  FLAT_TOP_NETLIST=$(call flat_netlist,comoe_d2d) FLAT_TOP_SPEF=$(call flat_spef,comoe_d2d) \
	  $(STA) flow/lib/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1 || { tail -5 $(FLAT_OUT)/$*.log; exit 1; }
	@tail -2 $(FLAT_OUT)/$*.log

# Write a level's netlist and estimated parasitics from its database as it
# stands, without asking the flow to rebuild the database first.
$(FLAT_OUT)/%.v $(FLAT_OUT)/%.spef: flow/lib/flat_estimate.tcl FORCE
	@mkdir -p $(@D)
	DESIGN=$* BUILD_DIR=build/$* FLAT_DB=build/$*/$(FLAT_SOURCE).odb FLAT_NETLIST=$(@D)/$*.v FLAT_SPEF=$(@D)/$*.spef \
	  $(OPENROAD) flow/lib/flat_estimate.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
	@tail -1 $(@D)/$*.log
