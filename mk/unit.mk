UNIT_DIR ?= build/unit
UNIT_THREADS ?= 3
UNIT_CASES ?= tests/cases/unit
UNIT_BENCHES ?= butterfly_tb fft_engine_tb

UNIT_RTL := $(wildcard rtl/*.v) $(wildcard tb/models/*.v)
UNIT_DERIVED := $(UNIT_DIR)/derived

# the C++ is compiled without optimization, because each bench runs for only a few seconds
UNIT_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -y rtl -y tb/models \
	-j $(UNIT_THREADS) -O1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: unit unit-build unit-run unit-wrong

unit: unit-run unit-wrong

unit-build: $(foreach bench,$(UNIT_BENCHES),$(UNIT_DIR)/$(bench)/sim) $(UNIT_DERIVED)/stamp

$(UNIT_DIR)/%/sim: tests/unit/%.sv $(UNIT_RTL) mk/unit.mk
	mkdir -p $(UNIT_DIR)/$*
	verilator $(UNIT_FLAGS) --top-module $* --Mdir $(UNIT_DIR)/$*/obj -o ../sim $< \
		> $(UNIT_DIR)/$*/build.log 2>&1 || { tail -30 $(UNIT_DIR)/$*/build.log; exit 1; }

$(UNIT_DERIVED)/stamp: tests/unit/derive_vectors.py model/yamba_model.py $(wildcard $(UNIT_CASES)/*.hex)
	python3 tests/unit/derive_vectors.py --cases $(UNIT_CASES) --out $(UNIT_DERIVED)
	touch $@

# a bench passes when it exits with status 0 and its last line is PASS
unit-run: unit-build
	@status=0; for bench in $(UNIT_BENCHES); do \
	  log=$(UNIT_DIR)/$$bench/run.log; \
	  $(UNIT_DIR)/$$bench/sim +cases=$(UNIT_CASES) +derived=$(UNIT_DERIVED) > $$log 2>&1; code=$$?; \
	  last=$$(tail -1 $$log); \
	  grep -h -e latency -e "W=16: .* cycles" $$log; \
	  if [ $$code -eq 0 ] && [ "$$last" = "PASS" ]; then echo "pass $$bench"; \
	  else grep -v -e latency -e " 0 mismatches" $$log | head -20; \
	    echo "FAIL $$bench (status $$code, last line $$last)"; status=1; fi; \
	done; exit $$status

# each copy in tests/unit/wrong replaces its namesake in a linked copy of the vector folder,
# and the bench must then fail with exactly the one mismatch that the copy carries
UNIT_WRONG := butterfly_tb:bfly_fwd_w16.hex:"W=16: mismatch forward 70 a=(-6240, -4854) b=(2508, 666)" \
	fft_engine_tb:fwd_impulse_w16_out.hex:"W=16: mismatch forward impulse point 613: expected (14, -14), seen (14, -15)"

unit-wrong: unit-build
	@status=0; for entry in $(UNIT_WRONG); do \
	  bench=$${entry%%:*}; rest=$${entry#*:}; file=$${rest%%:*}; expect=$${rest#*:}; \
	  cases=$(UNIT_DIR)/wrong/$${file%.hex}; log=$$cases/run.log; \
	  rm -rf $$cases; mkdir -p $$cases; \
	  ln -s $(abspath $(UNIT_CASES))/* $$cases/; rm $$cases/$$file; cp tests/unit/wrong/$$file $$cases/; \
	  $(UNIT_DIR)/$$bench/sim +cases=$$cases +derived=$(UNIT_DERIVED) > $$log 2>&1; code=$$?; \
	  last=$$(tail -1 $$log); count=$$(grep -c ": mismatch " $$log); \
	  if [ $$code -ne 0 ] && [ "$$last" = "FAIL" ] && [ $$count -eq 1 ] && grep -q -F "$$expect" $$log; then \
	    echo "pass $$bench fails on wrong $$file as expected"; grep -h ": mismatch " $$log; \
	  else echo "FAIL $$bench on wrong $$file (status $$code, $$count mismatches, last line $$last)"; status=1; fi; \
	done; exit $$status
