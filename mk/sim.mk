SIM_DIR ?= build/tb
SIM_THREADS ?= 3
SIM_PERIOD_NS ?= 12.218
SIM_RUNS ?= workload idle reset_core reset_smp reset_ahb ahb edges review random tone bad timeouts

SIM_SOURCES := $(wildcard rtl/*.v) $(wildcard tb/models/*.v) tb/yamba_acq_tb.sv
SIM_BENCH := $(SIM_DIR)/obj/yamba_acq_tb

# same Verilator options as the bench check of the sign-off flow
SIM_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
	--top-module yamba_acq_tb -Irtl -j $(SIM_THREADS) -O1

.PHONY: sim sim-build

sim-build: $(SIM_BENCH)

$(SIM_BENCH): $(SIM_SOURCES) mk/sim.mk
	mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) --Mdir $(SIM_DIR)/obj -o yamba_acq_tb $(SIM_SOURCES) > $(SIM_DIR)/build.log 2>&1 \
		|| { tail -30 $(SIM_DIR)/build.log; exit 1; }

# Each run starts from the project root, three at a time. A run passes when the last
# line of its own is BENCH PASS and it printed no BENCH FAIL.
sim: $(SIM_BENCH)
	@printf '%s\n' $(SIM_RUNS) | xargs -P $(SIM_THREADS) -I{} sh -c \
		'$(SIM_BENCH) +verilator+seed+1 +test={} +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/{}.log 2>&1; \
		 last=$$(grep -v -e "^- " -e "^FIGURE " -e "^ *$$" $(SIM_DIR)/{}.log | tail -1); \
		 cpu=$$(sed -n "s/^- Verilator: cpu \([0-9.]*\) s.*/\1/p" $(SIM_DIR)/{}.log); \
		 simulated=$$(sed -n "s/^- Verilator: \$$finish at \([^;]*\);.*/\1/p" $(SIM_DIR)/{}.log); \
		 if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(SIM_DIR)/{}.log; then \
		   echo "pass {} ($$simulated simulated, $$cpu s)"; \
		 else \
		   echo "FAIL {}: $$(grep -m1 "BENCH FAIL" $(SIM_DIR)/{}.log || echo "$$last")"; exit 1; \
		 fi'
	@grep -h "^FIGURE" $(SIM_DIR)/workload.log
