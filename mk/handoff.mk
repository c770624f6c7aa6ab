HANDOFF_DIR ?= $(B)/handoff
HANDOFF_ODB ?= $(B)/6_final.odb
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_CELL_LIBS ?= $(KIT)/sky130_fd_sc_hd/lib
HANDOFF_SRAM_LIBS := $(wildcard $(KIT)/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib)

# Each corner takes the kit's extraction rules that sign-off takes at it (maximum at ss, nominal at tt, minimum
# at ff), unless HANDOFF_RULES_<corner> names others; HANDOFF_RULES is for a corner without rules of its own.
KIT_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
HANDOFF_RULES_ss_100C_1v60 ?= $(KIT_RULES_DIR)/rules.openrcx.sky130A.max.calibre
HANDOFF_RULES_tt_025C_1v80 ?= $(KIT_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
HANDOFF_RULES_ff_n40C_1v95 ?= $(KIT_RULES_DIR)/rules.openrcx.sky130A.min.calibre
HANDOFF_RULES ?= $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
handoff_rules = $(or $(HANDOFF_RULES_$(1)),$(HANDOFF_RULES))

H := $(HANDOFF_DIR)
HANDOFF_OPENROAD := openroad -no_init -threads 1 -exit
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(H)/$(DESIGN)_$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(H)/$(DESIGN)_$(corner).lib)
HANDOFF_TYPICAL_SPEF := $(H)/$(DESIGN)_tt_025C_1v80.spef
HANDOFF_TYPICAL_LIB := $(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: handoff
handoff: $(H)/$(DESIGN).lef $(H)/$(DESIGN).v $(H)/$(DESIGN).sdc $(HANDOFF_SPEFS) $(HANDOFF_LIBS)

# view keys
$(H)/keys/views: $(HANDOFF_ODB) FORCE
	@$(KEY) $@ $< $(BLOCK_DIR)/setup.tcl $(FLOW_DIR)/handoff.tcl
$(HANDOFF_CORNERS:%=$(H)/keys/spef_%): $(H)/keys/spef_%: $(HANDOFF_ODB) FORCE
	@$(KEY) $@ $< $(call handoff_rules,$*) $(BLOCK_DIR)/setup.tcl $(FLOW_DIR)/handoff_spef.tcl
$(H)/keys/sdc: $(HANDOFF_ODB) $(HANDOFF_TYPICAL_SPEF) FORCE
	@$(KEY) $@ $(HANDOFF_ODB) $(HANDOFF_TYPICAL_SPEF) $(HANDOFF_TYPICAL_LIB) $(HANDOFF_SRAM_LIBS) $(SDC) \
		/opt/signoff/sdc.tcl $(BLOCK_DIR)/setup.tcl $(FLOW_DIR)/handoff_sdc.tcl
$(HANDOFF_CORNERS:%=$(H)/keys/lib_%): $(H)/keys/lib_%: $(HANDOFF_ODB) $(H)/$(DESIGN)_%.spef $(H)/$(DESIGN).sdc FORCE
	@$(KEY) $@ $(HANDOFF_ODB) $(H)/$(DESIGN)_$*.spef $(H)/$(DESIGN).sdc $(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__$*.lib \
		$(HANDOFF_SRAM_LIBS) $(BLOCK_DIR)/setup.tcl $(FLOW_DIR)/handoff_lib.tcl

define handoff_session
	@mkdir -p $(H)/logs
	$(2) $(HANDOFF_OPENROAD) $(FLOW_DIR)/$(1).tcl > $(H)/logs/$(3).log 2>&1 || (tail -20 $(H)/logs/$(3).log; exit 1)
	@grep FLW-002 $(H)/logs/$(3).log || true
endef

# views
$(H)/$(DESIGN).lef $(H)/$(DESIGN).v &: $(H)/keys/views
	$(call handoff_session,handoff,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(H)/$(DESIGN).lef HANDOFF_VERILOG=$(H)/$(DESIGN).v,views)

$(HANDOFF_SPEFS): $(H)/$(DESIGN)_%.spef: $(H)/keys/spef_%
	$(call handoff_session,handoff_spef,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$* HANDOFF_RULES=$(call handoff_rules,$*) \
		HANDOFF_SPEF=$@,spef_$*)

$(H)/$(DESIGN).sdc: $(H)/keys/sdc
	$(call handoff_session,handoff_sdc,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_TYPICAL_SPEF) \
		HANDOFF_LIBERTY=$(HANDOFF_TYPICAL_LIB) HANDOFF_SDC=$@,sdc)

$(HANDOFF_LIBS): $(H)/$(DESIGN)_%.lib: $(H)/keys/lib_%
	$(call handoff_session,handoff_lib,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$* HANDOFF_SPEF=$(H)/$(DESIGN)_$*.spef \
		HANDOFF_LIBERTY=$(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__$*.lib HANDOFF_SDC=$(H)/$(DESIGN).sdc HANDOFF_LIB=$@,lib_$*)
