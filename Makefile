DESIGN ?= yamba_acq
FFT_WIDTH ?= 14
BLOCK_DIR := flow/$(DESIGN)
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FLOW_DIR := flow
export DESIGN FFT_WIDTH BLOCK_DIR BUILD_DIR RTL_FILES FLOW_DIR
export TMPDIR := /tmp
PYTHON_EXE ?= python3

B := $(BUILD_DIR)
KEY := $(FLOW_DIR)/stage_key.sh
OPENROAD := openroad -no_init -exit
COMMON := $(FLOW_DIR)/common.tcl $(BLOCK_DIR)/setup.tcl
SDC := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan pdn place repair legal cts picture ci check_floorplan check_floorplan_test clean_flow FORCE
all: legal

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
place: $(B)/4_place.odb
repair: $(B)/5_repair.odb
legal: $(B)/6_legal.odb
cts: $(B)/7_cts.odb

# stage keys
$(B)/keys/synth: FORCE
	@STAGE_SETTINGS="FFT_WIDTH=$(FFT_WIDTH)" $(KEY) $@ $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc_delay.script $(BLOCK_DIR)/setup.tcl
$(B)/keys/floorplan: $(B)/1_synth.v FORCE
	@$(KEY) $@ $< $(COMMON) $(SDC) $(FLOW_DIR)/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl
$(B)/keys/pdn: $(B)/2_floorplan.odb FORCE
	@$(KEY) $@ $< $(COMMON) $(SDC) $(FLOW_DIR)/pdn.tcl
$(B)/keys/place: $(B)/3_pdn.odb FORCE
	@$(KEY) $@ $< $(COMMON) $(SDC) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan.tcl
$(B)/keys/repair: $(B)/4_place.odb FORCE
	@$(KEY) $@ $< $(COMMON) $(SDC) $(FLOW_DIR)/repair.tcl
$(B)/keys/legal: $(B)/5_repair.odb FORCE
	@$(KEY) $@ $< $(COMMON) $(SDC) $(FLOW_DIR)/legal.tcl
$(B)/keys/cts: $(B)/6_legal.odb FORCE
	@$(KEY) $@ $< $(COMMON) $(SDC) $(FLOW_DIR)/cts.tcl $(BLOCK_DIR)/clock.tcl

# stages
$(B)/1_synth.v: $(B)/keys/synth
	@mkdir -p $(B)/logs
	yosys -c $(FLOW_DIR)/synth.tcl > $(B)/logs/1_synth.log 2>&1 || (tail -20 $(B)/logs/1_synth.log; exit 1)

define openroad_stage
	@mkdir -p $(B)/logs
	$(OPENROAD) $(FLOW_DIR)/$(1).tcl > $(B)/logs/$(notdir $(basename $@)).log 2>&1 || (tail -20 $(B)/logs/$(notdir $(basename $@)).log; exit 1)
	@grep FLW-0002 $(B)/logs/$(notdir $(basename $@)).log || true
endef

$(B)/2_floorplan.odb: $(B)/keys/floorplan
	$(call openroad_stage,floorplan)
$(B)/3_pdn.odb: $(B)/keys/pdn
	$(call openroad_stage,pdn)
$(B)/4_place.odb: $(B)/keys/place
	$(call openroad_stage,place)
$(B)/5_repair.odb: $(B)/keys/repair
	$(call openroad_stage,repair)
$(B)/6_legal.odb: $(B)/keys/legal
	$(call openroad_stage,legal)
$(B)/7_cts.odb: $(B)/keys/cts
	$(call openroad_stage,cts)

# layout picture of the placed block
picture: $(B)/6_legal.odb
	$(PYTHON_EXE) $(FLOW_DIR)/picture.py $(B)/6_legal.def runs/$(DESIGN)_placed.png

# ci: the flow through global placement and its checks
ci: $(B)/4_place.odb
	$(OPENROAD) $(FLOW_DIR)/check.tcl > $(B)/logs/check.log 2>&1 || (tail -30 $(B)/logs/check.log; exit 1)
	@tail -3 $(B)/logs/check.log
	$(MAKE) check_floorplan check_floorplan_test

check_floorplan: $(B)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl > $(B)/logs/check_floorplan.log 2>&1 || (grep FAIL $(B)/logs/check_floorplan.log; exit 1)
	@tail -1 $(B)/logs/check_floorplan.log

# the floorplan check must reject a keep-out target that the floorplan misses
check_floorplan_test: $(B)/4_place.odb
	! CHECK_SETTINGS=tests/cases/floorplan_bad_halo.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(B)/logs/check_floorplan_test.log 2>&1
	grep -q "^FAIL .* has no 20.0 um halo" $(B)/logs/check_floorplan_test.log

clean_flow:
	rm -rf $(B)

-include mk/*.mk
