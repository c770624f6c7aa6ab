ECO_DIR ?= build/$(DESIGN)_eco
ECO_START ?= $(B)/6_final.odb
ECO_START_SPEF ?= $(basename $(ECO_START)).spef
ECO_SYNTH ?= $(dir $(ECO_START))1_synth.v
ECO_KIT := $(ECO_DIR)/kit
ECO_SELFTEST_DIR ?= build/eco_selftest
ECO_SELFTEST_ODB ?= $(B)/7_cts.odb
# rounds of diodes for the antennas that the ECO's new wires break (flow/antenna.tcl), each in a session of
# its own, as for the block (see the Makefile's ANTENNA_ROUNDS)
ECO_ANTENNA_ROUNDS ?= 3
# rounds after the timing ECO, for what its routes break: route12's ECO level kept 3 nets after the rounds
# above and had 8 at sign-off, 5 of them on nets that the timing ECO routed again. Rounds end once one
# leaves no net, as the block's do (see the Makefile's ANTENNA_ROUNDS).
ECO_LATE_ANTENNA_ROUNDS ?= 3
export ECO_KIT

# the kit's views that the notice and the corrected deck are derived from
ECO_LIBERTY := $(wildcard $(KIT)/sky130_fd_sc_hd/lib/*.lib)
ECO_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
ECO_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
ECO_PLATFORM_RULES := $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
ECO_KIT_RULES := $(foreach rc,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre)
ECO_LAYER_RC := $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
ECO_CORRECTED := $(ECO_KIT)/$(notdir $(ECO_PLATFORM_RULES)) $(addprefix $(ECO_KIT)/,$(notdir $(ECO_KIT_RULES) $(ECO_LAYER_RC)))

.PHONY: eco eco-kit eco-banned-count eco-selftest

eco: $(ECO_DIR)/6_final.gds eco-banned-count

eco-kit: $(ECO_KIT)/banned_cells.txt $(ECO_CORRECTED)

$(ECO_KIT)/banned_cells.txt: scripts/banned_cells.py $(ECO_CELL_LEF) $(ECO_LIBERTY)
	@mkdir -p $(ECO_KIT)
	$(PYTHON_EXE) scripts/banned_cells.py --lef $(ECO_CELL_LEF) --out $@ $(ECO_LIBERTY) > $(ECO_KIT)/banned_cells.log 2>&1 \
		|| { tail -5 $(ECO_KIT)/banned_cells.log; exit 1; }
	@tail -1 $(ECO_KIT)/banned_cells.log

$(ECO_CORRECTED) &: scripts/extraction_rules.py $(ECO_TECH_LEF) $(ECO_PLATFORM_RULES) $(ECO_KIT_RULES) $(ECO_LAYER_RC)
	@mkdir -p $(ECO_KIT)
	$(PYTHON_EXE) scripts/extraction_rules.py --tech-lef $(ECO_TECH_LEF) --out $(ECO_KIT) --layer-rc $(ECO_LAYER_RC) \
		$(ECO_PLATFORM_RULES) $(ECO_KIT_RULES) > $(ECO_KIT)/extraction_rules.log 2>&1 \
		|| { tail -5 $(ECO_KIT)/extraction_rules.log; exit 1; }
	@tail -1 $(ECO_KIT)/extraction_rules.log

# The stream rule of the block runs again in a make of its own on the ECO folder, where these rules stand aside.
ifneq ($(abspath $(B)),$(abspath $(ECO_DIR)))

# the signed-off layout, its parasitics, its netlist and the run-time sram views it was routed with; the swaps,
# diodes and repair on the estimate (flow/eco.tcl), shift-mode hold (flow/eco_hold.tcl) and the route of the
# whole block (flow/eco_route.tcl), each in a session of its own
$(ECO_DIR)/keys/eco: $(ECO_START) $(ECO_KIT)/banned_cells.txt $(ECO_CORRECTED) FORCE
	@$(KEY) $@ $< $(ECO_START_SPEF) $(ECO_SYNTH) $(COMMON) $(SDC) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_lib.tcl $(FLOW_DIR)/openroad_stage.sh $(FLOW_DIR)/eco_kit.tcl \
	  $(FLOW_DIR)/antenna_diodes.tcl $(FLOW_DIR)/long_nets.tcl $(BLOCK_DIR)/eco.tcl $(BLOCK_DIR)/repair.tcl $(ECO_KIT)/banned_cells.txt $(ECO_CORRECTED)

$(ECO_DIR)/eco_placed.odb: $(ECO_DIR)/keys/eco
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/sram
	cp $(ECO_START) $(ECO_DIR)/0_signed.odb
	cp $(ECO_START_SPEF) $(ECO_DIR)/0_signed.spef
	cp $(ECO_SYNTH) $(ECO_DIR)/1_synth.v
	cp $(wildcard $(dir $(ECO_START))sram/*.lef) $(ECO_DIR)/sram/
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) $(FLOW_DIR)/eco.tcl > $(ECO_DIR)/logs/eco_placed.log 2>&1 \
		|| (tail -20 $(ECO_DIR)/logs/eco_placed.log; exit 1)
	@grep -e FLW-0002 -e FLW-0006 -e FLW-004 $(ECO_DIR)/logs/eco_placed.log || true

$(ECO_DIR)/keys/eco_hold: $(ECO_DIR)/eco_placed.odb FORCE
	@$(KEY) $@ $< $(COMMON) $(SDC) $(FLOW_DIR)/eco_hold.tcl $(FLOW_DIR)/eco_lib.tcl $(FLOW_DIR)/openroad_stage.sh $(FLOW_DIR)/eco_kit.tcl $(BLOCK_DIR)/eco.tcl \
	  $(ECO_KIT)/banned_cells.txt $(ECO_CORRECTED)
$(ECO_DIR)/eco_held.odb: $(ECO_DIR)/keys/eco_hold
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) $(FLOW_DIR)/eco_hold.tcl > $(ECO_DIR)/logs/eco_held.log 2>&1 \
		|| (tail -20 $(ECO_DIR)/logs/eco_held.log; exit 1)
	@grep -e FLW-0002 -e FLW-0006 -e FLW-004 $(ECO_DIR)/logs/eco_held.log || true

$(ECO_DIR)/keys/eco_route: $(ECO_DIR)/eco_held.odb FORCE
	@$(KEY) $@ $< $(COMMON) $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_lib.tcl $(FLOW_DIR)/openroad_stage.sh $(BLOCK_DIR)/eco.tcl
$(ECO_DIR)/eco_routed.odb: $(ECO_DIR)/keys/eco_route
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) $(FLOW_DIR)/eco_route.tcl > $(ECO_DIR)/logs/eco_routed.log 2>&1 \
		|| (tail -20 $(ECO_DIR)/logs/eco_routed.log; exit 1)
	@grep -e FLW-0012 -e FLW-0058 $(ECO_DIR)/logs/eco_routed.log || true

# repair on the routed wires, shift mode and then function mode (flow/eco_repair.tcl)
$(ECO_DIR)/keys/eco_shift: $(ECO_DIR)/eco_routed.odb FORCE
	@$(KEY) $@ $< $(COMMON) $(SDC) $(FLOW_DIR)/eco_repair.tcl $(FLOW_DIR)/eco_lib.tcl $(FLOW_DIR)/openroad_stage.sh $(FLOW_DIR)/eco_kit.tcl $(BLOCK_DIR)/eco.tcl \
	  $(ECO_KIT)/banned_cells.txt $(ECO_CORRECTED)
$(ECO_DIR)/keys/eco_repair: $(ECO_DIR)/eco_shift.odb FORCE
	@$(KEY) $@ $< $(COMMON) $(SDC) $(FLOW_DIR)/eco_repair.tcl $(FLOW_DIR)/eco_lib.tcl $(FLOW_DIR)/openroad_stage.sh $(FLOW_DIR)/eco_kit.tcl $(BLOCK_DIR)/eco.tcl \
	  $(ECO_KIT)/banned_cells.txt $(ECO_CORRECTED)
$(ECO_DIR)/eco_shift.odb: $(ECO_DIR)/keys/eco_shift
	BUILD_DIR=$(ECO_DIR) MODE=shift $(OPENROAD) $(FLOW_DIR)/eco_repair.tcl > $(ECO_DIR)/logs/eco_shift.log 2>&1 \
		|| (tail -20 $(ECO_DIR)/logs/eco_shift.log; exit 1)
	@grep -e FLW-0002 -e FLW-0006 -e FLW-004 $(ECO_DIR)/logs/eco_shift.log || true
$(ECO_DIR)/eco_repair.odb: $(ECO_DIR)/keys/eco_repair
	BUILD_DIR=$(ECO_DIR) MODE=func $(OPENROAD) $(FLOW_DIR)/eco_repair.tcl > $(ECO_DIR)/logs/eco_repair.log 2>&1 \
		|| (tail -20 $(ECO_DIR)/logs/eco_repair.log; exit 1)
	@grep -e FLW-0002 -e FLW-0006 -e FLW-004 $(ECO_DIR)/logs/eco_repair.log || true

# antenna rounds on the repaired wires, each in a session of its own (flow/antenna.tcl), ahead of the timing
# ECO, so that the timing ECO repairs with the diodes and their routes in place: after the timing ECO, route11's
# rounds took setup from +0.185 to -0.004 ns on the flow's corrected extraction (-0.053 ns at sign-off)
$(ECO_DIR)/keys/eco_antenna: $(ECO_DIR)/eco_repair.odb FORCE
	@STAGE_SETTINGS="ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS)" $(KEY) $@ $< $(COMMON) $(SDC) $(FLOW_DIR)/antenna.tcl $(BLOCK_DIR)/antenna.tcl $(FLOW_DIR)/eco_lib.tcl $(FLOW_DIR)/openroad_stage.sh
$(ECO_DIR)/eco_antenna.odb: $(ECO_DIR)/keys/eco_antenna
	@from=eco_repair; round=1; rounds=$(ECO_ANTENNA_ROUNDS); \
	while :; do \
	  if [ $$round -ge $$rounds ]; then to=eco_antenna; else to=eco_antenna_$$round; fi; \
	  echo "BUILD_DIR=$(ECO_DIR) ANTENNA_FROM=$$from ANTENNA_TO=$$to ANTENNA_ROUNDS=$$([ $$rounds -gt 0 ] && echo 1 || echo 0) $(OPENROAD) $(FLOW_DIR)/antenna.tcl"; \
	  BUILD_DIR=$(ECO_DIR) ANTENNA_FROM=$$from ANTENNA_TO=$$to ANTENNA_ROUNDS=$$([ $$rounds -gt 0 ] && echo 1 || echo 0) \
	    $(OPENROAD) $(FLOW_DIR)/antenna.tcl > $(ECO_DIR)/logs/$$to.log 2>&1 || { tail -20 $(ECO_DIR)/logs/$$to.log; exit 1; }; \
	  grep -e FLW-0051 -e FLW-0053 -e FLW-0099 $(ECO_DIR)/logs/$$to.log || true; \
	  [ $$to = eco_antenna ] && break; \
	  if grep -q -e "FLW-0051\] 0 nets" -e "FLW-0053\] 0 nets" $(ECO_DIR)/logs/$$to.log; then \
	    echo "no net left over an antenna rule: $$to stands for eco_antenna"; cp $(ECO_DIR)/$$to.odb $(ECO_DIR)/eco_antenna.odb; break; \
	  fi; \
	  from=$$to; round=$$((round + 1)); \
	done

# the timing ECO on the routed wires, extracted with the corrected maximum and minimum rules as sign-off's ss
# and ff corners of this level do (flow/eco_timing.tcl)
$(ECO_DIR)/keys/eco_timing: $(ECO_DIR)/eco_antenna.odb FORCE
	@$(KEY) $@ $< $(COMMON) $(SDC) $(FLOW_DIR)/eco_timing.tcl $(FLOW_DIR)/guide_boxes.tcl $(FLOW_DIR)/eco_lib.tcl $(FLOW_DIR)/openroad_stage.sh $(FLOW_DIR)/eco_kit.tcl \
	  $(BLOCK_DIR)/eco.tcl $(BLOCK_DIR)/eco_timing.tcl $(FLOW_DIR)/port_clocks.tcl $(FLOW_DIR)/eco_fixes.tcl \
	  $(ECO_KIT)/banned_cells.txt $(ECO_CORRECTED)
$(ECO_DIR)/eco_timing.odb: $(ECO_DIR)/keys/eco_timing
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) $(FLOW_DIR)/eco_timing.tcl > $(ECO_DIR)/logs/eco_timing.log 2>&1 \
		|| (tail -20 $(ECO_DIR)/logs/eco_timing.log; exit 1)
	@grep -e FLW-0002 -e FLW-0006 -e FLW-004 $(ECO_DIR)/logs/eco_timing.log || true

# antenna rounds on the timing ECO's routes (flow/antenna.tcl), each in a session of its own
$(ECO_DIR)/keys/eco_late_antenna: $(ECO_DIR)/eco_timing.odb FORCE
	@STAGE_SETTINGS="ECO_LATE_ANTENNA_ROUNDS=$(ECO_LATE_ANTENNA_ROUNDS)" $(KEY) $@ $< $(COMMON) $(SDC) $(FLOW_DIR)/antenna.tcl $(BLOCK_DIR)/antenna.tcl $(FLOW_DIR)/eco_lib.tcl $(FLOW_DIR)/openroad_stage.sh
$(ECO_DIR)/eco_late_antenna.odb: $(ECO_DIR)/keys/eco_late_antenna
	@from=eco_timing; round=1; rounds=$(ECO_LATE_ANTENNA_ROUNDS); \
	while :; do \
	  if [ $$round -ge $$rounds ]; then to=eco_late_antenna; else to=eco_late_antenna_$$round; fi; \
	  echo "BUILD_DIR=$(ECO_DIR) ANTENNA_FROM=$$from ANTENNA_TO=$$to ANTENNA_ROUNDS=$$([ $$rounds -gt 0 ] && echo 1 || echo 0) $(OPENROAD) $(FLOW_DIR)/antenna.tcl"; \
	  BUILD_DIR=$(ECO_DIR) ANTENNA_FROM=$$from ANTENNA_TO=$$to ANTENNA_ROUNDS=$$([ $$rounds -gt 0 ] && echo 1 || echo 0) \
	    $(OPENROAD) $(FLOW_DIR)/antenna.tcl > $(ECO_DIR)/logs/$$to.log 2>&1 || { tail -20 $(ECO_DIR)/logs/$$to.log; exit 1; }; \
	  grep -e FLW-0051 -e FLW-0053 -e FLW-0099 $(ECO_DIR)/logs/$$to.log || true; \
	  [ $$to = eco_late_antenna ] && break; \
	  if grep -q -e "FLW-0051\] 0 nets" -e "FLW-0053\] 0 nets" $(ECO_DIR)/logs/$$to.log; then \
	    echo "no net left over an antenna rule: $$to stands for eco_late_antenna"; cp $(ECO_DIR)/$$to.odb $(ECO_DIR)/eco_late_antenna.odb; break; \
	  fi; \
	  from=$$to; round=$$((round + 1)); \
	done

# the final session
$(ECO_DIR)/keys/eco_final: $(ECO_DIR)/eco_late_antenna.odb FORCE
	@$(KEY) $@ $< $(COMMON) $(SDC) $(FLOW_DIR)/eco_lib.tcl $(FLOW_DIR)/openroad_stage.sh $(FLOW_DIR)/eco_final.tcl $(BLOCK_DIR)/eco.tcl $(ECO_CORRECTED)
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/keys/eco_final
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) $(FLOW_DIR)/eco_final.tcl > $(ECO_DIR)/logs/6_final.log 2>&1 \
		|| (tail -20 $(ECO_DIR)/logs/6_final.log; exit 1)
	@grep -e FLW-0002 -e FLW-0006 $(ECO_DIR)/logs/6_final.log || true

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	rm -f $@
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/6_final.odb $@

endif

eco-banned-count: $(ECO_DIR)/6_final.odb
	@BANNED_ODB=$< BANNED_LIST=$(ECO_KIT)/banned_cells.txt openroad -no_init -exit scripts/banned_count.tcl \
		> $(ECO_DIR)/logs/banned_count.log 2>&1; status=$$?; \
	grep -e "^delay" -e "^xor" -e "^xnor" -e "^BANNED COUNT" $(ECO_DIR)/logs/banned_count.log; \
	tail -1 $(ECO_DIR)/logs/banned_count.log | grep -q "^BANNED COUNT" || { echo "BANNED COUNT FAIL: the session stopped"; exit 1; }; \
	exit $$status

# Each script must fail on its bad input with the failure that the input carries, and pass on the kit.
eco-selftest: eco-kit
	@mkdir -p $(ECO_SELFTEST_DIR)
	@status=0; \
	expect() { name=$$1; pattern=$$2; log=$(ECO_SELFTEST_DIR)/$$name.log; \
	  if [ $$3 -ne 0 ] && grep -q -e "$$pattern" $$log; then echo "pass $$name fails: $$(tail -1 $$log)"; \
	  else echo "FAIL $$name (status $$3): $$(tail -1 $$log)"; status=1; fi; }; \
	$(PYTHON_EXE) scripts/banned_cells.py --lef $(ECO_CELL_LEF) --out $(ECO_SELFTEST_DIR)/banned_cells.txt \
	  tests/cases/scripts/eco_no_delay.lib > $(ECO_SELFTEST_DIR)/banned_cells.log 2>&1; \
	expect banned_cells "^BANNED CELLS FAIL: no delay buffer found" $$?; \
	sed -f tests/cases/scripts/eco_rules_met5.sed $(ECO_KIT)/$(notdir $(ECO_PLATFORM_RULES)) \
	  > $(ECO_SELFTEST_DIR)/$(notdir $(ECO_PLATFORM_RULES)); \
	$(PYTHON_EXE) scripts/extraction_rules.py --tech-lef $(ECO_TECH_LEF) \
	  --check $(ECO_PLATFORM_RULES) $(ECO_SELFTEST_DIR)/$(notdir $(ECO_PLATFORM_RULES)) > $(ECO_SELFTEST_DIR)/extraction_rules.log 2>&1; \
	expect extraction_rules "^EXTRACTION RULES FAIL: .*Metal 6 .*met5.* it must be unchanged" $$?; \
	BANNED_ODB=$(ECO_SELFTEST_ODB) BANNED_LIST=$(ECO_KIT)/banned_cells.txt openroad -no_init -exit scripts/banned_count.tcl \
	  > $(ECO_SELFTEST_DIR)/banned_count.log 2>&1; \
	expect banned_count "^BANNED COUNT FAIL: [1-9][0-9]* banned instances" $$?; \
	for log in banned_cells extraction_rules; do echo "pass $$log on the kit: $$(tail -1 $(ECO_KIT)/$$log.log)"; done; \
	exit $$status
