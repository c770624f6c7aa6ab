SCRIPTS_DIR ?= build/scripts
SCRIPTS_THREADS ?= 4

# final files of the block
FINAL_ODB ?= $(B)/6_final.odb
SYNTH_NETLIST ?= $(B)/1_synth.v
SCAN_REPORT ?= $(B)/reports/scan_chains.txt
UTILIZATION_STAGE ?= 6_final

# inputs of each script, the final files unless given
FOUR_STATE_RTL ?= $(RTL_FILES)
FOUR_STATE_NETLISTS ?= $(SYNTH_NETLIST) $(FINAL_ODB)
SCAN_ODB ?= $(FINAL_ODB)
CLOCK_ODB ?= $(FINAL_ODB)
POWER_ODB ?= $(FINAL_ODB)

# An extraction for each corner replaces the estimate where the file exists (CORNER stands for its name).
CLOCK_SPEF ?=
POWER_SPEF ?=
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_JUDGED_CORNERS := ss_100C_1v60

# bad inputs of the self-test
SCRIPTS_CASES := tests/cases/scripts

.PHONY: own-checks scripts-selftest four_state scan_shift clock_tree idle_power utilization

own-checks:
	@mkdir -p $(SCRIPTS_DIR)
	@for check in four_state scan_shift clock_tree idle_power utilization; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check > $(SCRIPTS_DIR)/$$check.log 2>&1; \
	  cat $(SCRIPTS_DIR)/$$check.log; \
	done
	@status=0; for check in four_state scan_shift clock_tree idle_power utilization; do \
	  last=$$(grep -v "^make" $(SCRIPTS_DIR)/$$check.log | tail -1); \
	  echo "$$last" | grep -q " PASS" || status=1; \
	  echo "$$last"; \
	done; \
	if [ $$status = 0 ]; then echo "OWN CHECKS PASS"; else echo "OWN CHECKS FAIL"; exit 1; fi

four_state:
	@mkdir -p $(SCRIPTS_DIR)/four_state
	@FOUR_STATE_RTL="$(FOUR_STATE_RTL)" FOUR_STATE_NETLISTS="$(FOUR_STATE_NETLISTS)" \
	  scripts/four_state.sh $(SCRIPTS_DIR)/four_state

scan_shift:
	@SCAN_ODB=$(SCAN_ODB) SCAN_REPORT=$(SCAN_REPORT) SCAN_PATCH=$(SCAN_PATCH) \
	  scripts/scan_shift.sh $(SCRIPTS_DIR)/scan_shift

# one session for each mode and corner, as the timing of sign-off has them
clock_tree:
	@mkdir -p $(SCRIPTS_DIR)/clock_tree
	@test -f $(CLOCK_ODB) || { echo "CLOCK TREE FAIL: $(CLOCK_ODB) does not exist"; exit 1; }
	@printf '%s\n' $(foreach mode,func shift,$(foreach corner,$(CLOCK_CORNERS),$(mode):$(corner))) | \
	  xargs -P $(SCRIPTS_THREADS) -I{} sh -c 'mode=$${1%%:*}; corner=$${1#*:}; \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF="$(CLOCK_SPEF)" \
	    CLOCK_JUDGED_CORNERS="$(CLOCK_JUDGED_CORNERS)" CLOCK_PATCH=$(CLOCK_PATCH) \
	    openroad -no_init -threads 1 -exit scripts/clock_tree.tcl > $(SCRIPTS_DIR)/clock_tree/$$mode.$$corner.log 2>&1; \
	    echo $$? > $(SCRIPTS_DIR)/clock_tree/$$mode.$$corner.status' sh {}
	@status=0; for mode in func shift; do for corner in $(CLOCK_CORNERS); do \
	  log=$(SCRIPTS_DIR)/clock_tree/$$mode.$$corner.log; \
	  grep -h -e "^clk_" -e "^$$mode $$corner:" -e "^FAIL" $$log; \
	  if [ "$$(cat $(SCRIPTS_DIR)/clock_tree/$$mode.$$corner.status)" != 0 ]; then status=1; \
	    grep -q "^FAIL" $$log || { grep -h -m3 -e ERROR -e Error $$log; echo "FAIL $$mode $$corner: the session stopped"; }; fi; \
	done; done; \
	if [ $$status = 0 ]; then echo "CLOCK TREE PASS"; else echo "CLOCK TREE FAIL"; exit 1; fi

idle_power:
	@POWER_ODB=$(POWER_ODB) POWER_SPEF="$(POWER_SPEF)" POWER_PATCH=$(POWER_PATCH) POWER_THREADS=$(SCRIPTS_THREADS) \
	  scripts/idle_power.sh $(SCRIPTS_DIR)/idle_power

# The floorplan check computes the utilization from the netlist of the floorplan database over the fixed core.
utilization:
	@mkdir -p $(SCRIPTS_DIR)
	@CHECK_STAGE=$(UTILIZATION_STAGE) $(if $(CHECK_SETTINGS),CHECK_SETTINGS=$(CHECK_SETTINGS)) $(if $(CHECK_NETLIST_PATCH),CHECK_NETLIST_PATCH=$(CHECK_NETLIST_PATCH)) openroad -no_init -exit scripts/utilization.tcl \
	  > $(SCRIPTS_DIR)/utilization.session.log 2>&1; status=$$?; \
	  grep -e "^FAIL" -e "^die" -e "^core" -e "^standard-cell" -e "^macros" -e "^utilization" -e "^UTILIZATION" \
	    $(SCRIPTS_DIR)/utilization.session.log; \
	  tail -1 $(SCRIPTS_DIR)/utilization.session.log | grep -q "^UTILIZATION" || { echo "UTILIZATION FAIL: the session stopped"; status=1; }; \
	  exit $$status

# Each script must fail on its bad input, with the failure that the input carries.
scripts-selftest:
	@mkdir -p $(SCRIPTS_DIR)/selftest
	@status=0; \
	expect() { name=$$1; pattern=$$2; log=$(SCRIPTS_DIR)/selftest/$$name.log; \
	  last=$$(grep -v "^make" $$log | tail -1); \
	  if [ $$3 -ne 0 ] && grep -q -e "$$pattern" $$log && echo "$$last" | grep -q " FAIL"; then \
	    echo "pass $$name fails on its bad input: $$(grep -m1 -e "$$pattern" $$log)"; \
	  else echo "FAIL $$name on its bad input (status $$3): $$last"; status=1; fi; }; \
	$(MAKE) --no-print-directory four_state SCRIPTS_DIR=$(SCRIPTS_DIR)/selftest FOUR_STATE_RTL=$(SCRIPTS_CASES)/four_state_x_irq.v \
	  FOUR_STATE_NETLISTS= > $(SCRIPTS_DIR)/selftest/four_state.log 2>&1; \
	expect four_state "^unknown output .* irq x" $$?; \
	$(MAKE) --no-print-directory scan_shift SCRIPTS_DIR=$(SCRIPTS_DIR)/selftest SCAN_PATCH=$(SCRIPTS_CASES)/scan_bad_enable.tcl \
	  > $(SCRIPTS_DIR)/selftest/scan_shift.log 2>&1; \
	expect scan_shift "^chain 5 shifted .* [1-9][0-9]* mismatches" $$?; \
	$(MAKE) --no-print-directory clock_tree SCRIPTS_DIR=$(SCRIPTS_DIR)/selftest CLOCK_PATCH=$(SCRIPTS_CASES)/clock_bad_skew.tcl \
	  > $(SCRIPTS_DIR)/selftest/clock_tree.log 2>&1; \
	expect clock_tree "^clk_core func ss_100C_1v60: insertion [0-9.]* ns at u_rst_core.stage.1._reg/CLK" $$?; \
	$(MAKE) --no-print-directory clock_tree SCRIPTS_DIR=$(SCRIPTS_DIR)/selftest CLOCK_PATCH=$(SCRIPTS_CASES)/clock_bad_slew.tcl \
	  > $(SCRIPTS_DIR)/selftest/clock_slew.log 2>&1; \
	expect clock_slew "^FAIL shift ff_n40C_1v95: clk_core slew .* over the clock-path limit of 0.050 ns" $$?; \
	$(MAKE) --no-print-directory idle_power SCRIPTS_DIR=$(SCRIPTS_DIR)/selftest POWER_PATCH=$(SCRIPTS_CASES)/idle_bad_gates.tcl \
	  > $(SCRIPTS_DIR)/selftest/idle_power.log 2>&1; \
	expect idle_power "^IDLE POWER FAIL: .* over 15 %" $$?; \
	$(MAKE) --no-print-directory utilization SCRIPTS_DIR=$(SCRIPTS_DIR)/selftest CHECK_SETTINGS=$(SCRIPTS_CASES)/utilization_bad_target.tcl \
	  > $(SCRIPTS_DIR)/selftest/utilization.log 2>&1; \
	expect utilization "^UTILIZATION FAIL: utilization [0-9.]* % against 60 %" $$?; \
	$(MAKE) --no-print-directory utilization SCRIPTS_DIR=$(SCRIPTS_DIR)/selftest CHECK_NETLIST_PATCH=$(SCRIPTS_CASES)/utilization_grown_netlist.tcl \
	  > $(SCRIPTS_DIR)/selftest/utilization_grown.log 2>&1; \
	expect utilization_grown "^UTILIZATION FAIL: utilization 4[7-9].[0-9] % against 46 %" $$?; \
	exit $$status
