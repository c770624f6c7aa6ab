.PHONY: signoff signoff-command

SIGNOFF_CORES ?= 8
SIGNOFF_DIR ?= build/signoff/yamba_acq

# The whole sign-off runs outside CI: every level from the checkout to GDS, the hand-off views, the command
# in both modes at every corner, and the own scripts on the final layout with extracted parasitics. Both
# parts run, and the target fails if either fails.
signoff: $(B)/6_final.gds handoff
	@status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory own-checks CLOCK_SPEF=$(H)/$(DESIGN)_CORNER.spef POWER_SPEF=$(HANDOFF_TYPICAL_SPEF) || status=1; \
	exit $$status

signoff-command:
	signoff run signoff/yamba_acq.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)
