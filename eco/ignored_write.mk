# release 1.3: the ignored-write flag as a metal-only ECO on release 1.2's final database
#
# Release 1.2's patches and then this ECO's apply to a copy of rtl/, tb/, tests/ and model/ under
# build/ignored_write/src, so that the frozen sources still build releases 1.1 and 1.2.

IW := ignored_write
IW_BUILD := build/$(IW)
IW_SRC := $(IW_BUILD)/src
IW_LOGS := $(IW_BUILD)/logs
IW_PATCHES := $(sort $(wildcard eco/mask_cost/*.patch)) $(sort $(wildcard eco/$(IW)/*.patch))
IW_START_DEF := build/mask_cost/fill.def
IW_FINAL_DEF := $(IW_BUILD)/fill.def
IW_CHANGED_NETS := $(IW_BUILD)/changed_nets.txt
IW_TEST := $(IW_BUILD)/checks_test
IW_CONFIG := signoff/$(DESIGN)_ignored_write.toml

.PHONY: ignored-write-source

ignored-write-source: $(IW_SRC)/design.json

# The recipe below is part of the copy's input too, but this file also holds the later stages, so a
# change to it does not rebuild the copy under a sign-off run that reads it.
$(IW_BUILD)/stamps/src: $(IW_PATCHES) $(ECO_SOURCES) design.json scripts/eco_design.py FORCE
	$(call stamp)

# the cases are written again by the patched generator; release 1.1's files come out unchanged
$(IW_SRC)/design.json: $(IW_BUILD)/stamps/src
	rm -rf $(IW_SRC) && mkdir -p $(IW_SRC)
	cp -r rtl tb tests model $(IW_SRC)/
	for patch in $(IW_PATCHES); do patch -s -d $(IW_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	cd $(IW_SRC) && python3 model/gen_cases.py > ../gen_cases.log
	@$(call same_cases,tests/cases,$(IW_SRC)/tests/cases)
	python3 scripts/eco_design.py design.json $(IW_SRC) $@

# the patched RTL, synthesized with the release's script and settings, for the equivalence check
IW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(IW_SRC)/design.json"))["files"]))')

.PHONY: ignored-write-synth

ignored-write-synth: $(IW_BUILD)/synth/$(DESIGN).v

$(IW_BUILD)/stamps/synth: $(IW_SRC)/design.json tools/synth.tcl constraints/func.sdc FORCE
	$(call stamp,$(shell cat $(IW_RTL) 2>/dev/null | sha256sum) $(PARAMETERS) $(VT) $(UNITS) $(MACROS) $(GATED_UNITS) $(CLOCK_GATE) $(GATE_MIN_BITS))

$(IW_BUILD)/synth/$(DESIGN).v: $(IW_BUILD)/stamps/synth
	@mkdir -p $(@D) $(IW_LOGS)
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_VT="$(VT)" SYNTH_MACROS="$(MACROS)" SYNTH_UNITS="$(UNITS)" SYNTH_PARAMETERS="$(PARAMETERS)" \
	SYNTH_SDC=constraints/func.sdc SYNTH_FILES="$(IW_RTL)" \
	SYNTH_GATED_UNITS="$(GATED_UNITS)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_GATE_MIN_BITS=$(GATE_MIN_BITS) \
	$(SYNTH_RUN) 2>&1 | tee $(IW_LOGS)/synth.log

# the nets of release 1.2's netlist that carry the functions that the change takes (plan)
IW_TAP_LIBS = $(foreach group,SIMPLE_RVT_TT_nldm_211120 AO_RVT_TT_nldm_211120 OA_RVT_TT_nldm_211120 INVBUF_RVT_TT_nldm_220122,\
    --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)

.PHONY: ignored-write-taps

ignored-write-taps: $(ECO_BUILD)/stamps/views
	python3 flow/eco_taps.py $(ECO_BUILD)/views/$(DESIGN).v eco/$(IW)/taps.py $(IW_TAP_LIBS)

# The ECO stage rewires spare cells of release 1.2's filled database as the mapping says, and adds,
# removes, moves or resizes no cell; it stops where a spare flop would join a leaf that clocks a port
# register or follow a flop on a port path.
IW_ENV = DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(IW_BUILD) FLOW_THREADS=$(THREADS)
IW_START := build/mask_cost/fill.odb
IW_TOP := 3

.PHONY: ignored-write-wire ignored-write-route ignored-write-eco ignored-write-gds

ignored-write-wire: $(IW_BUILD)/ignored_write_wired.def

$(IW_BUILD)/stamps/wire: flow/setup.tcl flow/eco_common.tcl flow/eco_ignored_write.tcl eco/$(IW)/mapping.tsv $(IW_START) FORCE
	$(call stamp)

$(IW_BUILD)/ignored_write_wired.def: $(IW_BUILD)/stamps/wire
	@mkdir -p $(IW_LOGS)
	$(IW_ENV) ECO_START=$(IW_START) ECO_MAPPING=eco/$(IW)/mapping.tsv $(PNR_RUN) flow/eco_ignored_write.tcl \
	    > $(IW_LOGS)/wire.log 2>&1 || { tail -5 $(IW_LOGS)/wire.log; exit 1; }
	cat $(IW_BUILD)/ignored_write.rpt

# The nets that lost pins give up the wiring to them; wiring above the top layer stays, and where it
# is left with an open end, that end is the anchor of the net's branch. The route blocks where
# release 1.2's abstract leaves M1 to the top layer open, around the new pins.
IW_REFERENCE_LEF := views/release-1.2/$(DESIGN).lef.gz

$(IW_BUILD)/stamps/prune: flow/eco_prune.py flow/eco_openings.py $(IW_REFERENCE_LEF) $(IW_BUILD)/ignored_write_wired.def FORCE
	$(call stamp,$(IW_TOP))

$(IW_BUILD)/pruned.def: $(IW_BUILD)/stamps/prune
	awk -F'\t' '$$4 == "lost" {print $$1}' $(IW_BUILD)/pin_shapes.tsv | sort -u > $(IW_BUILD)/lost_nets.txt
	python3 flow/eco_prune.py $(IW_BUILD)/ignored_write_wired.def $(IW_BUILD)/pin_shapes.tsv $(IW_BUILD)/lost_nets.txt \
	    $@ $(IW_BUILD)/anchors.tsv --top $(IW_TOP)
	python3 flow/eco_openings.py $(IW_REFERENCE_LEF) $(IW_BUILD)/pin_shapes.tsv $(IW_BUILD)/openings.tsv \
	    --layers $$(seq -s, -f 'M%g' 1 $(IW_TOP))

# Each round routes the new nets whole and the branches of the nets that gained pins, splices them
# into the pruned DEF, joins the branches to their anchors and checks the whole. A kept pin that the
# router finds no way into, or whose way breaks a rule, is avoided in the next round, in which the
# branch runs to another pin of its net.
IW_ROUTE_ENV = $(IW_ENV) ECO_ROUTE_DEF=$(IW_BUILD)/pruned.def ECO_ROUTE_TOP=$(IW_TOP) \
    ECO_ROUTE_NEW=$(IW_BUILD)/new_nets.txt ECO_ROUTE_BRANCHES=$(IW_BUILD)/branch_nets.tsv \
    ECO_ROUTE_ANCHORS=$(IW_BUILD)/anchors.tsv ECO_ROUTE_OPENINGS=$(IW_BUILD)/openings.tsv \
    ECO_ROUTE_AVOID=$(IW_BUILD)/avoid.txt ECO_ROUTE_ROOM=1 ECO_ROUTE_OUT=$(IW_BUILD)/scratch.def
IW_ROUNDS := 8

ignored-write-route: $(IW_BUILD)/ignored_write_routed.def

$(IW_BUILD)/stamps/route: flow/eco_metal_route.tcl flow/eco_splice.py flow/eco_join.py flow/eco_route_check.tcl \
    $(ECO_ROUTE_CHECK) $(IW_BUILD)/pruned.def FORCE
	$(call stamp,$(IW_ROUNDS))

$(IW_BUILD)/ignored_write_routed.def: $(IW_BUILD)/stamps/route
	@: > $(IW_BUILD)/avoid.txt; cat $(IW_BUILD)/new_nets.txt <(cut -f1 $(IW_BUILD)/branch_nets.tsv) > $(IW_BUILD)/route_nets.txt
	@for round in $$(seq $(IW_ROUNDS)); do \
	    if ! $(IW_ROUTE_ENV) $(PNR_RUN) flow/eco_metal_route.tcl > $(IW_LOGS)/route$$round.log 2>&1; then \
	        pins=$$($(call ROUTER_UNREACHED_PINS,$(IW_LOGS)/route$$round.log)); \
	        if [ -z "$$pins" ]; then tail -5 $(IW_LOGS)/route$$round.log; exit 1; fi; \
	        echo "round $$round: no way into $$(echo $$pins)"; echo "$$pins" >> $(IW_BUILD)/avoid.txt; continue; \
	    fi; \
	    grep '^eco_metal_route:' $(IW_LOGS)/route$$round.log; \
	    python3 flow/eco_splice.py $(IW_BUILD)/pruned.def $(IW_BUILD)/scratch.def $(IW_BUILD)/route_nets.txt \
	        $(IW_BUILD)/scratch.def.branches $(IW_BUILD)/spliced.def || exit 1; \
	    python3 flow/eco_join.py $(IW_BUILD)/spliced.def $(IW_BUILD)/scratch.def $(IW_BUILD)/anchors.tsv \
	        $(IW_BUILD)/scratch.def.branches $(IW_BUILD)/joined.def || exit 1; \
	    $(IW_ENV) ECO_CHECK_DEF=$(IW_BUILD)/joined.def ECO_ROUTE_CHECK=$(ECO_ROUTE_CHECK) $(PNR_RUN) flow/eco_route_check.tcl \
	        > $(IW_LOGS)/check$$round.log 2>&1 || exit 1; \
	    echo "round $$round: $$(grep '^eco_route_check' $(IW_LOGS)/check$$round.log)"; \
	    if [ ! -s $(IW_BUILD)/joined.def.nets ]; then cp $(IW_BUILD)/joined.def $@; exit 0; fi; \
	    pins=$$(grep -F -x -f $(IW_BUILD)/joined.def.nets <(cut -f1 $(IW_BUILD)/scratch.def.targets) | \
	        grep -F -f - $(IW_BUILD)/scratch.def.targets | awk '$$2 != "anchor" {print $$2}'); \
	    if [ -z "$$pins" ]; then echo "the violations lie on nets without another way: $$(cat $(IW_BUILD)/joined.def.nets)"; exit 1; fi; \
	    echo "round $$round: avoiding $$(echo $$pins)"; echo "$$pins" >> $(IW_BUILD)/avoid.txt; \
	done; echo "no clean route in $(IW_ROUNDS) rounds"; exit 1

# the routed change as the release's filled database, checked, timed and counted
ignored-write-eco: $(IW_BUILD)/fill.odb

$(IW_BUILD)/stamps/finish: flow/setup.tcl flow/eco_metal_finish.tcl $(ECO_ROUTE_CHECK) constraints/func.sdc \
    $(IW_BUILD)/ignored_write_routed.def FORCE
	$(call stamp)

$(IW_BUILD)/fill.odb $(IW_BUILD)/fill.def &: $(IW_BUILD)/stamps/finish
	$(IW_ENV) ECO_ROUTED_DEF=$(IW_BUILD)/ignored_write_routed.def ECO_ROUTE_CHECK=$(ECO_ROUTE_CHECK) \
	    ECO_START_CELLS=$(IW_BUILD)/start_cells.tsv ECO_CELLS=$(IW_BUILD)/change_cells.txt \
	    $(PNR_RUN) flow/eco_metal_finish.tcl > $(IW_LOGS)/finish.log 2>&1 || { tail -5 $(IW_LOGS)/finish.log; exit 1; }
	cat $(IW_BUILD)/ignored_write_timing.rpt

# the GDS by the release's own stage
ignored-write-gds: $(IW_BUILD)/$(DESIGN).gds

$(IW_BUILD)/stamps/gds: flow/gds.py $(IW_BUILD)/fill.def FORCE
	$(call stamp)

$(IW_BUILD)/$(DESIGN).gds: $(IW_BUILD)/stamps/gds
	$(IW_ENV) $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(IW_LOGS)/gds.log

# the hand-off views and the project's checks, by signoff.mk's targets on the ECO's build folder
IW_MAKE = $(MAKE) --no-print-directory BUILD=$(IW_BUILD) START_DEF=$(BUILD)/scan.def TREELESS_DEF=$(BUILD)/placed.def \
    -o $(IW_BUILD)/fill.odb -o $(IW_BUILD)/fill.def -o $(IW_BUILD)/$(DESIGN).gds -o $(BUILD)/scan.def -o $(BUILD)/placed.def

.PHONY: ignored-write-views

ignored-write-views: $(IW_BUILD)/stamps/views

$(IW_BUILD)/stamps/views: $(IW_BUILD)/$(DESIGN).gds
	rm -rf $(IW_BUILD)/views $(IW_BUILD)/checks
	$(IW_MAKE) views
	sha256sum $< > $@

# the top's view of the block against release 1.2's: the abstract within release 1.1's rules against
# 1.0 and against release 1.2 with the LEFs compared whole, every arc within 2 ps and no pin
# capacitance changed, the register mean and every SRAM pin within 2 ps at each corner
.PHONY: ignored-write-compare ignored-write-lef-cmp ignored-write-project-checks ignored-write-xprop

ignored-write-compare: $(IW_BUILD)/stamps/views
	$(IW_MAKE) compare-abstract
	$(IW_MAKE) RELEASE_VIEWS=views/release-1.2 compare-abstract
	$(MAKE) --no-print-directory ignored-write-lef-cmp
	$(IW_MAKE) RELEASE_VIEWS=views/release-1.2 LIBERTY_TOLERANCE_PS=2 LIBERTY_STRICT=1 compare-liberty
	$(IW_MAKE) INSERTION_REFERENCE=views/release-1.2/insertion.tsv INSERTION_TOLERANCE_PS=2 \
	    SRAM_REFERENCE=views/release-1.2/sram_clock_corners.tsv check-insertion

# The abstract byte for byte against release 1.2's, less the writer's version line. Where they
# differ, every obstruction must lie inside release 1.2's, so that a top routed against release
# 1.2's abstract stays clear of the block; the lines that differ are kept for the record.
ignored-write-lef-cmp: $(IW_BUILD)/stamps/views
	@mkdir -p $(IW_BUILD)/checks
	gzip -dc views/release-1.2/$(DESIGN).lef.gz > $(IW_BUILD)/checks/release-1.2.lef
	tail -n +2 $(IW_BUILD)/views/$(DESIGN).lef > $(IW_BUILD)/checks/release-1.3.lef
	@if cmp -s $(IW_BUILD)/checks/release-1.2.lef $(IW_BUILD)/checks/release-1.3.lef; then \
	    echo "PASS ignored-write-lef-cmp: the LEF is release 1.2's"; \
	else diff $(IW_BUILD)/checks/release-1.2.lef $(IW_BUILD)/checks/release-1.3.lef > $(IW_BUILD)/checks/lef.diff || true; \
	    echo "ignored-write-lef-cmp: the LEF differs from release 1.2's in $$(grep -c '^[<>]' $(IW_BUILD)/checks/lef.diff) lines"; \
	    python3 scripts/compare_obstructions.py $(IW_BUILD)/checks/release-1.2.lef $(IW_BUILD)/checks/release-1.3.lef; fi

ignored-write-project-checks: $(IW_BUILD)/stamps/views
	$(IW_MAKE) check-vt check-utilization check-abstract check-gds-notch scan-shift check-gating

ignored-write-xprop: $(IW_SRC)/design.json
	$(MAKE) -f tools/fourstate.mk FOURSTATE_DESIGN=$(IW_SRC)/design.json FOURSTATE_OUT=$(IW_BUILD)/xprop xprop xprop-random

# every new shape on M1 to the top layer and inside release 1.2's obstructions
.PHONY: ignored-write-new-shapes ignored-write-new-shapes-test ignored-write-spares ignored-write-spares-test

IW_NEW_SHAPES = python3 scripts/check_new_shapes.py $(IW_START_DEF) $(1) $(IW_REFERENCE_LEF) \
    $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --top $(IW_TOP)

ignored-write-new-shapes: $(IW_START_DEF) $(IW_FINAL_DEF)
	$(call IW_NEW_SHAPES,$(IW_FINAL_DEF)) --ports $(IW_BUILD)/port_paths.txt

# one new M3 wire of a changed net moved into an opening of the abstract, and one raised to M4,
# must each fail
ignored-write-new-shapes-test: $(IW_START_DEF) $(IW_FINAL_DEF)
	@mkdir -p $(IW_TEST)
	awk '/^ *- errors_forward_data / {net = 1} net && /\+ ROUTED/ && !done { \
	    print "      + ROUTED M3 ( 170000 145000 ) ( * 146000 )"; sub(/\+ ROUTED/, "NEW"); done = 1 } {print}' \
	    $(IW_FINAL_DEF) > $(IW_TEST)/shape_in_opening.def
	! $(call IW_NEW_SHAPES,$(IW_TEST)/shape_in_opening.def) > $(IW_TEST)/shape_in_opening.log
	grep '^FAIL check_new_shapes: errors_forward_data has a new M3 shape at (169.991, 144.991)' $(IW_TEST)/shape_in_opening.log
	awk '/^ *- errors_forward_data / {net = 1} net && /NEW M3/ && !done { sub(/NEW M3/, "NEW M4"); done = 1 } {print}' \
	    $(IW_FINAL_DEF) > $(IW_TEST)/shape_raised.def
	! $(call IW_NEW_SHAPES,$(IW_TEST)/shape_raised.def) > $(IW_TEST)/shape_raised.log
	grep '^FAIL check_new_shapes: errors_forward_data has a new shape on M4, above M3' $(IW_TEST)/shape_raised.log

# the spare record: the cells used, the groups left whole and the farthest row site from a whole group
ignored-write-spares: $(IW_FINAL_DEF)
	CHECK_DEF=$< CHECK_SPARES_USED=$(IW_BUILD)/change_cells.txt $(SPARES_RUN) | grep -v '^check_spares: spare_g'

# an unused cell of a used group with an input taken off its tie must fail
ignored-write-spares-test: $(IW_FINAL_DEF)
	@mkdir -p $(IW_TEST)
	sed -E "s/ \( spare_g35_buf0 A \)//" $< > $(IW_TEST)/spare_open.def
	! cmp -s $< $(IW_TEST)/spare_open.def
	! CHECK_DEF=$(IW_TEST)/spare_open.def CHECK_SPARES_USED=$(IW_BUILD)/change_cells.txt $(SPARES_RUN) \
	    > $(IW_TEST)/spare_open.log 2>&1
	grep '^FAIL check_spares: input spare_g35_buf0/A is open' $(IW_TEST)/spare_open.log

# the picture of the change's cells and wires
.PHONY: ignored-write-picture

IW_PICTURE = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/picture_metal_eco.py $(IW_START_DEF) $(IW_FINAL_DEF) \
    $(IW_BUILD)/change_cells.txt $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

ignored-write-picture: $(IW_START_DEF) $(IW_FINAL_DEF)
	$(IW_PICTURE) $(IW_BUILD)/ignored_write.png
	$(IW_PICTURE) $(IW_BUILD)/ignored_write_layout.png --whole

# a copy whose new wire is raised to M4 must fail sign-off's frozen check on M4
.PHONY: ignored-write-frozen-test

ignored-write-frozen-test: $(IW_START_DEF) $(IW_FINAL_DEF)
	$(MAKE) --no-print-directory ignored-write-new-shapes-test
	! signoff run $(IW_CONFIG) --only frozen -D final=$(IW_TEST)/shape_raised.def -j 4 --out build/signoff/ignored_write_frozen_test \
	    > $(IW_TEST)/frozen_raised.log 2>&1
	grep -A1 '^FAIL  frozen' $(IW_TEST)/frozen_raised.log | grep 'layer/M4: 1 changes: errors_forward_data'

# the whole sign-off of the change: release 1.2 rebuilt and held to its digest, the patched copy and
# its bench, the change to GDS, the sign-off run of its configuration, the views and the project's
# own checks; every step runs, and the target fails where any of them fails. The further mutant
# draws (make ignored-write-mutants) run apart.
IGNORED_WRITE_STEPS := check-frozen-build-1.2 ignored-write-source ignored-write-bench ignored-write-gds \
    ignored-write-signoff-run ignored-write-views ignored-write-held-wires ignored-write-new-shapes \
    ignored-write-compare ignored-write-spares ignored-write-project-checks ignored-write-xprop

.PHONY: ignored-write-signoff ignored-write-signoff-run ignored-write-checks-test ignored-write-mutants

ignored-write-signoff:
	scripts/run_tests.sh $(IGNORED_WRITE_STEPS)

ignored-write-signoff-run: $(IW_BUILD)/$(DESIGN).gds $(IW_BUILD)/synth/$(DESIGN).v $(IW_SRC)/design.json
	signoff run $(IW_CONFIG) -j 8

ignored-write-checks-test: check-frozen-build-1.2-test ignored-write-held-wires-test ignored-write-new-shapes-test \
    ignored-write-spares-test ignored-write-frozen-test

# the mutants of sign-off's draws that fall in the lines of this change's RTL patch, over the seeds
# of the record (runs/release-1.3.rst); each draw is a sign-off run of the mutants check alone, on a
# copy of the patched sources of its own, so that draws can run side by side and a rebuild of the
# copy does not disturb them. Every draw runs, and keeps only its log and mutants.csv, since its
# folder holds about 300 MB of builds; the target fails where one could not be read or a mutant in
# the patch's lines survived.
IW_MUTANT_SEEDS ?= 0
IW_MUTANT_RUNS := build/signoff/ignored_write_mutants
IW_MUTANT_SRC = $(IW_BUILD)/mutants_src_$(firstword $(IW_MUTANT_SEEDS))

ignored-write-mutants: $(IW_SRC)/design.json
	@mkdir -p $(IW_MUTANT_RUNS)
	rm -rf $(IW_MUTANT_SRC) && cp -r $(IW_SRC) $(IW_MUTANT_SRC)
	python3 scripts/eco_design.py design.json $(IW_MUTANT_SRC) $(IW_MUTANT_SRC)/design.json
	@for seed in $(IW_MUTANT_SEEDS); do \
	    seed_args=$$([ $$seed -eq 0 ] || echo "--seed $$seed"); \
	    signoff run $(IW_CONFIG) --only mutants $$seed_args -D copy=$(IW_MUTANT_SRC) -j 4 --out $(IW_MUTANT_RUNS)/seed$$seed \
	        > $(IW_MUTANT_RUNS)/seed$$seed.log 2>&1 || true; \
	    echo "seed $$seed: $$(grep -E '^(PASS|FAIL|ERROR) +mutants' $(IW_MUTANT_RUNS)/seed$$seed.log)"; \
	    find $(IW_MUTANT_RUNS)/seed$$seed -mindepth 1 -not -path '*/mutants' -not -name mutants.csv -delete 2>/dev/null || true; \
	done
	python3 scripts/eco_mutants.py eco/$(IW)/rtl.patch $(foreach seed,$(IW_MUTANT_SEEDS),seed$(seed)=$(IW_MUTANT_RUNS)/seed$(seed)/mutants/mutants.csv)

# the masks that the change renews: the GDS layers on which release 1.3 differs from release 1.2,
# all of them on M1 to M3 and their vias (about five minutes)
IW_MASKS := 19/0=M1,21/0=V1,20/0=M2,25/0=V2,30/0=M3
IW_MASK_NAMES := $(IW_MASKS),35/0=V3,40/0=M4,45/0=V4,50/0=M5,55/0=V5,60/0=M6,65/0=V6,70/0=M7,75/0=V7,80/0=M8,85/0=V8,90/0=M9

.PHONY: ignored-write-masks

ignored-write-masks: $(ECO_BUILD)/$(DESIGN).gds $(IW_BUILD)/$(DESIGN).gds
	$(PYTHON_EXE) scripts/compare_gds_layers.py $^ --allowed $$(echo $(IW_MASKS) | sed 's/=[A-Z0-9]*//g') \
	    --names $(IW_MASK_NAMES)
