# the rectangular derivative: its sign-off and release command, each step a make target of the part's
# build; the L's comparisons with release 1.3's views are left out, and so is the clock insertion's
# comparison with a reference, since the derivative's views are its own

RECT := $(DESIGN)_rect

RECT_STEPS := rect-gds rect-signoff-run rect-check-hold-margin rect-check-hold-margin-test rect-power-split \
    rect-power-split-macro-set-test rect-views rect-check-vt rect-check-utilization rect-check-insertion \
    rect-check-gating rect-check-spares rect-scan-shift rect-check-input-capacitance \
    rect-check-chain-abutment rect-grade-equivalence model-agreement test-xprop

$(eval $(call derivative_targets,rect,$(RECT),RECT))
