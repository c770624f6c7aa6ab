.PHONY: reset-timing signoff signoff-level-block signoff-level-eco signoff-command signoff-command-eco eco-handoff eco-own-checks

SIGNOFF_CORES ?= 8
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv (never in CI)
SIGNOFF_FLAGS ?=
SIGNOFF_DIR ?= build/signoff/yamba_acq
SIGNOFF_ECO_DIR ?= build/signoff/yamba_acq_eco
ECO_HANDOFF_DIR ?= $(ECO_DIR)/handoff
ECO_SCRIPTS_DIR ?= build/scripts_eco

# The whole sign-off runs outside CI, for both levels: the block from the checkout to GDS and the late kit
# update's ECO on it, the hand-off views of each, the command in both modes at every corner, and the own
# scripts on each final layout with its extracted parasitics (the ECO's from the corrected rules). Every part
# runs, and the target fails if any fails. The two levels run side by side: the block's sign-off and own
# scripts start once its GDS and hand-off views stand, while the ECO is built; each level writes
# build/signoff/NAME.log, and the two logs are printed one after the other at the end.
signoff:
	@status=0; $(MAKE) --no-print-directory -k -j2 signoff-level-block signoff-level-eco || status=1; \
	cat $(SIGNOFF_DIR).log $(SIGNOFF_ECO_DIR).log; exit $$status

signoff-level-block: $(B)/6_final.gds handoff
	@mkdir -p $(dir $(SIGNOFF_DIR)); status=0; \
	{ $(MAKE) --no-print-directory signoff-command || status=1; \
	  $(MAKE) --no-print-directory own-checks CLOCK_SPEF=$(H)/$(DESIGN)_CORNER.spef POWER_SPEF=$(HANDOFF_TYPICAL_SPEF) \
	    || status=1; } > $(SIGNOFF_DIR).log 2>&1; exit $$status

signoff-level-eco: eco eco-handoff
	@mkdir -p $(dir $(SIGNOFF_ECO_DIR)); status=0; \
	{ $(MAKE) --no-print-directory signoff-command-eco || status=1; \
	  $(MAKE) --no-print-directory eco-own-checks || status=1; } > $(SIGNOFF_ECO_DIR).log 2>&1; exit $$status

signoff-command:
	signoff run signoff/yamba_acq.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)

signoff-command-eco:
	signoff run signoff/yamba_acq_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ECO_DIR)

# hand-off views of the ECO level, with its SPEF from the corrected rules at every corner
eco-handoff: eco
	$(MAKE) --no-print-directory handoff HANDOFF_ODB=$(ECO_DIR)/6_final.odb HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  HANDOFF_RULES_ss_100C_1v60=$(ECO_KIT)/rules.openrcx.sky130A.max.calibre \
	  HANDOFF_RULES_tt_025C_1v80=$(ECO_KIT)/rules.openrcx.sky130A.nom.calibre \
	  HANDOFF_RULES_ff_n40C_1v95=$(ECO_KIT)/rules.openrcx.sky130A.min.calibre

# The scan chains and the starting utilization of the ECO level are those of the block, which the ECO keeps.
eco-own-checks:
	$(MAKE) --no-print-directory own-checks SCRIPTS_DIR=$(ECO_SCRIPTS_DIR) FINAL_ODB=$(ECO_DIR)/6_final.odb \
	  SYNTH_NETLIST=$(B)/1_synth.v SCAN_REPORT=$(B)/reports/scan_chains.txt \
	  CLOCK_SPEF=$(ECO_HANDOFF_DIR)/$(DESIGN)_CORNER.spef POWER_SPEF=$(ECO_HANDOFF_DIR)/$(DESIGN)_tt_025C_1v80.spef

# What sign-off and the hand-off models read of rst_ahb_n: check types, endpoints and worst slack for each
# mode and corner, and the model's timing groups (scripts/reset_timing.sh); a missing file fails.
reset-timing:
	scripts/reset_timing.sh $(SIGNOFF_DIR) $(H)
