# Hand-off views for chip integration

HANDOFF ?= build/handoff
RUN ?= unnamed
STA ?= sta -no_splash -exit
comoe_slice_BUILD ?= build/comoe_slice
comoe_d2d_BUILD ?= build/comoe_d2d
HANDOFF_LEVELS := comoe_slice comoe_d2d
HANDOFF_MODES := func shift
HANDOFF_CORNER := SS
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_WORK := $(HANDOFF)_work
KIT_LIB_DIR = $(ASAP7_DIR)/lib/NLDM

# files of one level
handoff_files = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc)

# Libraries that the read-back of a level's SDC needs besides the kit's cells
comoe_slice_HANDOFF_LIBS = $(foreach macro,$(comoe_slice_MACROS),$(KIT_LIB_DIR)/$(macro).lib)
comoe_d2d_HANDOFF_LIBS = $(HANDOFF)/comoe_slice/comoe_slice_$(HANDOFF_CORNER).lib $(HANDOFF)/comoe_phy/comoe_phy_ss.lib

PHY_HANDOFF := $(addprefix $(HANDOFF)/comoe_phy/,$(notdir $(PHY_VIEWS)) comoe_phy.sv comoe_tb_pkg.sv comoe_pkg.sv comoe_phy.txt)
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) $(PHY_HANDOFF)
HANDOFF_LOGS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/$(level).$(mode).sdc.log)) \
  $(HANDOFF_CHECKS)/port_budgets.log

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.txt
	@grep -h "^PASS\|^FAIL" $(HANDOFF_LOGS)
	@echo "handoff: $$(grep -vc '^#' $<) files listed in $<"

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF_LOGS) scripts/handoff_manifest.py FORCE
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --run $(RUN) --out $@

# copies, resolved SDC and read-back of each level
define handoff_level
# The finish stage writes the netlist and SPEF along with the database.
$($(1)_BUILD)/6_final.v $($(1)_BUILD)/6_final.spef: $($(1)_BUILD)/6_final.odb ;

$(HANDOFF)/$(1)/$(1).v: $($(1)_BUILD)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $($(1)_BUILD)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $($(1)_BUILD)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# The views stage writes each corner's SPEF along with its Liberty.
$($(1)_BUILD)/views/$(1)_%.spef: $($(1)_BUILD)/views/$(1)_%.lib ;

$(HANDOFF)/$(1)/$(1)_%.spef: $($(1)_BUILD)/views/$(1)_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).%.sdc: $($(1)_BUILD)/6_final.odb $($(1)_BUILD)/6_final.spef flow/lib/handoff_sdc.tcl constraints/$(1).%.sdc
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	DESIGN=$(1) BUILD_DIR=$($(1)_BUILD) HANDOFF_MODE=$$* HANDOFF_CORNER=$(HANDOFF_CORNER) HANDOFF_SPEF=$($(1)_BUILD)/6_final.spef HANDOFF_SDC=$$@ \
	  $(OPENROAD) flow/lib/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1).$$*.sdc_write.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(1).$$*.sdc_write.log; exit 1; }
	@grep "^# clock reference" $$@

$(HANDOFF_CHECKS)/$(1).%.sdc.log: $(HANDOFF)/$(1)/$(1).%.sdc $(HANDOFF)/$(1)/$(1).v $$($(1)_HANDOFF_LIBS) flow/lib/handoff_sdc_check.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	DESIGN=$(1) HANDOFF_CORNER=$(HANDOFF_CORNER) HANDOFF_SDC=$$< HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_LIBS="$$($(1)_HANDOFF_LIBS)" \
	  $(STA) flow/lib/handoff_sdc_check.tcl > $(HANDOFF_WORK)/$$(@F) 2>&1 || { tail -5 $(HANDOFF_WORK)/$$(@F); exit 1; }
	cp $(HANDOFF_WORK)/$$(@F) $$@
	@tail -1 $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# the slice alone, and the top with the slice's layout in every slice instance
$(HANDOFF)/comoe_slice/comoe_slice.gds: $(comoe_slice_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/comoe_d2d/comoe_d2d.gds: $(comoe_d2d_BUILD)/6_final_merged.gds
	@mkdir -p $(@D)
	cp $< $@

# The PHY's views and simulation model, with the figures they were written from
$(HANDOFF)/comoe_phy/%: views/phy/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/comoe_phy/comoe_phy.sv: tb/models/comoe_phy.sv
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/comoe_phy/comoe_tb_pkg.sv: tb/comoe_tb_pkg.sv
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/comoe_phy/comoe_pkg.sv: rtl/common/comoe_pkg.sv
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/comoe_phy/comoe_phy.txt: scripts/handoff_phy_note.py scripts/gen_phy_views.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_phy_note.py --out $@

# the top's ports against the specification's budgets, on the hand-off views alone
$(HANDOFF_CHECKS)/port_budgets.log: $(HANDOFF)/comoe_d2d/comoe_d2d.lef $(HANDOFF)/comoe_d2d/comoe_d2d_SS.lib $(HANDOFF)/comoe_d2d/comoe_d2d.func.sdc \
  signoff/comoe_d2d.limits.toml scripts/check_port_budgets.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	DESIGN=comoe_d2d PORT_LEF=$(HANDOFF)/comoe_d2d/comoe_d2d.lef PORT_LIB=$(HANDOFF)/comoe_d2d/comoe_d2d_SS.lib \
	  PORT_SDC=$(HANDOFF)/comoe_d2d/comoe_d2d.func.sdc PORT_LIMITS=signoff/comoe_d2d.limits.toml PORT_WORK=$(HANDOFF_WORK) \
	  $(OPENROAD) scripts/check_port_budgets.tcl > $(HANDOFF_WORK)/$(@F) 2>&1 || { grep "^PASS\|^FAIL" $(HANDOFF_WORK)/$(@F); exit 1; }
	cp $(HANDOFF_WORK)/$(@F) $@
	@grep "^PASS\|^FAIL" $@
