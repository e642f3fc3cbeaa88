# the 1 GHz grade (ningaui_sfe_1000): its sign-off and release command, each step a make target of the
# part's build, and the timing of release 2.0's routed layout, unchanged, at the grade's period

G1000 := $(DESIGN)_1000

# release 2.0's layout (the L's build, rebuilt to its filled DEF by make l-digest) under the grade's
# limits and constraints: the grade's configuration with the L's files
RETIME_CONFIG := build/retime-1000/$(G1000)_l.toml
RETIME_RUN := build/signoff/retime-1000

.PHONY: retime-1000

retime-1000:
	@mkdir -p $(dir $(RETIME_CONFIG))
	sed 's|build/$(G1000)/|build/$(DESIGN)/|' signoff/$(G1000).toml > $(RETIME_CONFIG)
	grep -q '^def = "build/$(DESIGN)/fill.def"$$' $(RETIME_CONFIG)
	$(MAKE) --no-print-directory l-digest
	signoff run $(RETIME_CONFIG) --only timing -j $(THREADS) --out $(RETIME_RUN)

# the grade's sign-off steps: its abstract is compared with release 1.3's (the L's notch clearance) and
# with release 2.0's outline and pins, and its clock insertion has no reference
G1000_STEPS := g1000-gds g1000-signoff-run g1000-check-hold-margin g1000-check-hold-margin-test g1000-views \
    g1000-check-vt g1000-check-utilization g1000-check-insertion g1000-check-gating g1000-check-spares \
    g1000-scan-shift g1000-check-input-capacitance g1000-check-chain-abutment g1000-compare-abstract \
    g1000-compare-abstract-2.0 g1000-equivalence g1000-equivalence-test g1000-power-split \
    g1000-power-split-macro-set-test g1000-test-gates g1000-gates-test

$(eval $(call derivative_targets,g1000,$(G1000),G1000))

.PHONY: g1000-compare-abstract-2.0 g1000-check-insertion-test

g1000-compare-abstract-2.0:
	COMPARE_CLEARANCE=0 $(G1000_MAKE) compare-abstract RELEASE_VIEWS=views/release-2.0

g1000-check-insertion-test:
	$(G1000_MAKE) check-insertion-test INSERTION_REFERENCE= SRAM_REFERENCE=
