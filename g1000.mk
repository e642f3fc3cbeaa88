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
