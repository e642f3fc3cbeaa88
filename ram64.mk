# the 64-bit memory derivative: its sign-off and release command, each step a make target of the part's
# build. Its abstract is compared with release 1.3's (the L's pins and notch clearance) and with release
# 2.0's outline and pins, whose place it takes; the clock insertion is its own, with no reference.

RAM64 := $(DESIGN)_ram64

RAM64_STEPS := ram64-gds ram64-signoff-run ram64-check-hold-margin ram64-check-hold-margin-test \
    ram64-power-split ram64-power-split-macro-set-test ram64-views ram64-check-vt ram64-check-utilization \
    ram64-check-insertion ram64-check-gating ram64-check-spares ram64-scan-shift \
    ram64-check-input-capacitance ram64-check-chain-abutment ram64-compare-abstract \
    ram64-compare-abstract-2.0 ram64-equivalence ram64-wrapper-equivalence ram64-test-lanes \
    ram64-test-chain4 ram64-test-collisions ram64-test-xprop ram64-halves-test ram64-test-gates \
    ram64-gates-test ram64-test-resets

$(eval $(call derivative_targets,ram64,$(RAM64),RAM64))

.PHONY: ram64-check-insertion-test ram64-compare-abstract-2.0 ram64-compare-abstract-2.0-test

# release 2.0's outline and pins; the notch clearance is held to release 1.3's, which the L's bands keep
ram64-compare-abstract-2.0:
	COMPARE_CLEARANCE=0 $(RAM64_MAKE) compare-abstract RELEASE_VIEWS=views/release-2.0

# outline and pins alone must still refuse release 2.0's abstract with the clock pin moved one track
RAM64_ABSTRACT_TEST := build/$(RAM64)/checks/release-2.0

ram64-compare-abstract-2.0-test:
	@mkdir -p $(RAM64_ABSTRACT_TEST)
	gzip -dc views/release-2.0/$(DESIGN).lef.gz | awk '/^  PIN clk$$/ {pin = 1} /^  END clk$$/ {pin = 0} \
	    pin && $$1 == "RECT" {$$3 += 0.192; $$5 += 0.192} {print}' > $(RAM64_ABSTRACT_TEST)/pin_moved.lef
	! COMPARE_CLEARANCE=0 tclsh scripts/compare_abstract.tcl views/release-2.0/$(DESIGN).lef.gz \
	    $(RAM64_ABSTRACT_TEST)/pin_moved.lef outline/$(RAM64).json > $(RAM64_ABSTRACT_TEST)/pin_moved.log
	grep "FAIL compare_abstract: pin clk has other shapes" $(RAM64_ABSTRACT_TEST)/pin_moved.log

# the insertion check's fault runs, without the L's references
ram64-check-insertion-test:
	$(RAM64_MAKE) check-insertion-test INSERTION_REFERENCE= SRAM_REFERENCE=
