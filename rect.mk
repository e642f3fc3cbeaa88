# the rectangular derivative: its sign-off and release command, each step a make target of the part's
# build; the L's comparisons with release 1.3's views are left out, and so is the clock insertion's
# comparison with a reference, since the derivative's views are its own

RECT := $(DESIGN)_rect
RECT_MAKE = $(MAKE) --no-print-directory PART=$(RECT)

# the first whole run records its figures (RECT_SIGNOFF_FLAGS=--record); a release run holds the
# release bars
RECT_SIGNOFF_FLAGS ?= --release

RECT_STEPS := rect-gds rect-signoff-run rect-views rect-check-vt rect-check-utilization rect-check-insertion \
    rect-check-gating rect-check-spares rect-scan-shift rect-check-input-capacitance rect-check-chain-abutment \
    rect-grade-equivalence model-agreement test-xprop

.PHONY: rect-signoff rect-signoff-run rect-check-insertion

rect-signoff:
	scripts/run_tests.sh $(RECT_STEPS)

rect-signoff-run:
	$(RECT_MAKE) gds
	signoff run signoff/$(RECT).toml $(RECT_SIGNOFF_FLAGS) -j 8

rect-check-insertion:
	$(RECT_MAKE) check-insertion INSERTION_REFERENCE= SRAM_REFERENCE=

rect-%:
	$(RECT_MAKE) $*
