# the 64-bit memory derivative: its sign-off and release command, each step a make target of the part's
# build. Its abstract is compared with release 1.3's (the L's pins and notch clearance) and with release
# 2.0's, whose place it takes; the clock insertion is its own, with no reference.

RAM64 := $(DESIGN)_ram64
RAM64_MAKE = $(MAKE) --no-print-directory PART=$(RAM64)

# the first whole run records its figures (RAM64_SIGNOFF_FLAGS=--record); a release run holds the
# release bars
RAM64_SIGNOFF_FLAGS ?= --release

RAM64_STEPS := ram64-gds ram64-signoff-run ram64-views ram64-check-vt ram64-check-utilization ram64-check-insertion \
    ram64-check-gating ram64-check-spares ram64-scan-shift ram64-check-input-capacitance ram64-check-chain-abutment \
    ram64-compare-abstract ram64-compare-abstract-2.0 ram64-equivalence

.PHONY: ram64-signoff ram64-signoff-run ram64-check-insertion ram64-compare-abstract-2.0

ram64-signoff:
	scripts/run_tests.sh $(RAM64_STEPS)

ram64-signoff-run:
	$(RAM64_MAKE) gds
	signoff run signoff/$(RAM64).toml $(RAM64_SIGNOFF_FLAGS) -j 8

ram64-check-insertion:
	$(RAM64_MAKE) check-insertion INSERTION_REFERENCE= SRAM_REFERENCE=

ram64-compare-abstract-2.0:
	$(RAM64_MAKE) compare-abstract RELEASE_VIEWS=views/release-2.0

ram64-%:
	$(RAM64_MAKE) $*
