.PHONY: test model-test cases-check signoff-function signoff-early signoff-early-eco

# the test command of the README, run by .ci/run
test: model-test cases-check unit signoff-function ci signoff-early signoff-early-eco

model-test:
	python3 model/test_model.py

# the committed cases equal what their generator writes now
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases > build/cases/gen.log 2>&1 || { tail -20 build/cases/gen.log; exit 1; }
	diff -r -q tests/cases build/cases --exclude=gen.log --exclude="floorplan*" --exclude=scripts

signoff-function:
	signoff run signoff/yamba_acq.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: $(B)/4_place.odb
	signoff run signoff/yamba_acq.toml --early $(B)/4_place.odb

# The ECO level has no RTL of its own, so its early run judges the synthesized netlist with the corrected
# extraction rules of its corners, which eco-kit writes.
signoff-early-eco: $(B)/1_synth.v eco-kit
	signoff run signoff/yamba_acq_eco.toml --early $(B)/1_synth.v --out build/signoff/yamba_acq_eco.early
