# the README's test command: the function checks, the project's own tests, and the flow through
# placement with its checks; each step is a make target, and a failed step does not stop the rest

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

TEST_STEPS := test-model test-function test-lanes test-chain4 test-units units-test test-collisions collisions-test \
    test-xprop prove-mutants prove-mutants-test compare-abstract-test compare-liberty-test place check-floorplan \
    check-floorplan-test equivalence early

.PHONY: test test-model test-function test-lanes test-chain4 test-units units-test test-collisions collisions-test test-xprop

test:
	scripts/run_tests.sh $(TEST_STEPS)

test-model:
	python3 model/test_model.py

test-function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j 8 --out build/signoff/function

test-lanes:
	$(MAKE) -f tb/bench.mk lanes

test-chain4:
	$(MAKE) -f tb/bench.mk chain4

test-units:
	$(MAKE) -f tb/bench.mk units

units-test:
	$(MAKE) -f tb/bench.mk units-test

test-collisions:
	$(MAKE) -f tb/bench.mk collisions

collisions-test:
	$(MAKE) -f tb/bench.mk collisions-test

test-xprop:
	$(MAKE) -f tools/fourstate.mk xprop xprop-random
