# the stage that writes a database writes its DEF beside it
HANDOFF_DB ?= $(BUILD)/fill.odb
HANDOFF_DEF = $(HANDOFF_DB:.odb=.def)
HANDOFF_GDS ?= $(BUILD)/$(DESIGN).gds
START_DEF ?= $(BUILD)/scan.def
CHAIN_REPORT ?= $(BUILD)/scan_chains.rpt
TREELESS_DEF ?= $(BUILD)/placed.def
VIEWS := $(BUILD)/views
CHECKS := $(BUILD)/checks
CORNERS := SS TT FF
MODES := func shift
CHECK_THREADS := 4
# The L's views miss the input capacitance limit (integration notes, Pins), so only the other parts run
# that check among their sign-off steps.
INPUT_CAPACITANCE_STEP := $(if $(filter $(DESIGN),$(PART)),,check-input-capacitance)

# the part's description comes from the environment (OUTLINE is exported), so that a run may name another
CHECK_ENV = DESIGN=$(DESIGN) LAYOUT_OUTLINE=$(OUTLINE) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(BUILD) FLOW_THREADS=$(CHECK_THREADS) VIEWS_OUT=$(VIEWS)
CHECK_RUN = $(CHECK_ENV) openroad -threads $(CHECK_THREADS) -no_splash -exit
VIEWS_RUN = $(CHECK_ENV) $(PNR_TOOL) -threads $(CHECK_THREADS) -no_splash -exit

VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v .spef $(CORNERS:%=_%.lib) $(MODES:%=_%.sdc))
AGREEMENT_LOGS := $(CORNERS:%=$(CHECKS)/compare/model.%.log)
VIEW_REPORTS := $(CORNERS:%=$(VIEWS)/$(DESIGN)_%_agreement.log)

.PHONY: views signoff-checks signoff-checks-test check-abstract check-abstract-test check-vt check-vt-test \
    check-chain-abutment check-chain-abutment-test check-input-capacitance check-input-capacitance-test \
    check-utilization check-utilization-test check-insertion check-insertion-test scan-shift scan-shift-test \
    compare-views compare-views-test model-agreement check-gds-notch check-gds-notch-test hold-correlation \
    compare-abstract compare-abstract-test compare-liberty compare-liberty-test release-reference \
    compare-liberty-strict-test check-insertion-strict-test check-gating check-gating-test \
    check-insertion-macro-set-test check-vt-macro-set-test scan-shift-macro-set-test \
    compare-views-macro-set-test power-split power-split-macro-set-test

signoff-checks: check-vt check-utilization check-insertion scan-shift compare-views check-abstract check-gds-notch \
    compare-abstract compare-liberty model-agreement check-gating check-spares check-chain-abutment \
    $(INPUT_CAPACITANCE_STEP)

signoff-checks-test: check-vt-test check-utilization-test check-insertion-test scan-shift-test compare-views-test \
    check-abstract-test check-gds-notch-test compare-abstract-test compare-liberty-test \
    compare-liberty-strict-test check-insertion-strict-test check-gating-test check-spares-test \
    check-chain-abutment-test check-input-capacitance-test check-insertion-macro-set-test \
    check-vt-macro-set-test scan-shift-macro-set-test compare-views-macro-set-test

# hand-off views

views: $(VIEW_FILES) $(VIEW_REPORTS) check-abstract check-chain-abutment check-gds-notch compare-views

$(VIEWS)/$(DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef &: $(HANDOFF_DB) flow/views_setup.tcl flow/views_abstract.tcl
	@mkdir -p $(@D) $(CHECKS)/logs
	VIEWS_DB=$(HANDOFF_DB) $(VIEWS_RUN) flow/views_abstract.tcl 2>&1 | tee $(CHECKS)/logs/views_abstract.log

# The model writer counts the input drivers' delay into every arc, so the timing views are written
# from a copy of the constraints without them.
$(CHECKS)/func_views.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).spef $(CHECKS)/func_views.sdc flow/views_setup.tcl flow/views_liberty.tcl
	VIEWS_DB=$(HANDOFF_DB) VIEWS_CORNER=$* VIEWS_SDC=$(CHECKS)/func_views.sdc \
	    $(VIEWS_RUN) flow/views_liberty.tcl 2>&1 | tee $(CHECKS)/logs/views_$*.log

$(VIEWS)/$(DESIGN)_%.sdc: $(HANDOFF_DB) constraints/%.sdc flow/views_setup.tcl flow/views_sdc.tcl
	@mkdir -p $(@D) $(CHECKS)/logs
	VIEWS_DB=$(HANDOFF_DB) VIEWS_MODE=$* $(VIEWS_RUN) flow/views_sdc.tcl 2>&1 | tee $(CHECKS)/logs/views_sdc_$*.log

# the abstract against the part's outline, and its pin edges
check-abstract: $(VIEWS)/$(DESIGN).lef
	tclsh scripts/check_abstract.tcl $< $(OUTLINE)

# A die one row taller, the abstract under the other part's description, and a shape just inside the
# frozen notch's corner, where a notch of 30% by 35% would still leave room for it, or for a part
# without a notch, a shape just east of the die. Then a west input moved 2 um off its edge, and a via
# in the obstructions, which the reader does not take.
check-abstract-test: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(CHECKS)
	awk '$$1 == "SIZE" { $$4 = sprintf("%.3f", $$4 + 0.27) } { print }' $< > $(CHECKS)/die_taller.lef
	! tclsh scripts/check_abstract.tcl $(CHECKS)/die_taller.lef $(OUTLINE) > $(CHECKS)/die_taller_abstract.log
	grep '^FAIL check_abstract: SIZE .* is not the frozen die' $(CHECKS)/die_taller_abstract.log
	! tclsh scripts/check_abstract.tcl $< $(OUTLINE_OTHER) > $(CHECKS)/other_outline_abstract.log
	grep '^FAIL check_abstract: SIZE .* is not the frozen die' $(CHECKS)/other_outline_abstract.log
ifneq ($(filter notch,$(OUTLINE_SHAPE)),)
	sed '/^  OBS/a\    LAYER M3 ;\n      RECT 167.300 97.000 167.400 97.100 ;' $< > $(CHECKS)/notch_damaged.lef
	! tclsh scripts/check_abstract.tcl $(CHECKS)/notch_damaged.lef $(OUTLINE) > $(CHECKS)/notch_damaged.log
	grep '^FAIL check_abstract: M3 shape of OBS .* lies in the frozen notch' $(CHECKS)/notch_damaged.log
else
	awk '$$1 == "SIZE" { width = $$2 } { print } /^  OBS/ { print "    LAYER M3 ;"; \
	    printf "      RECT %.3f 10.000 %.3f 10.100 ;\n", width + 0.1, width + 0.2 }' $< > $(CHECKS)/outside_damaged.lef
	! tclsh scripts/check_abstract.tcl $(CHECKS)/outside_damaged.lef $(OUTLINE) > $(CHECKS)/outside_damaged.log
	grep '^FAIL check_abstract: M3 shape of OBS .* leaves the frozen die' $(CHECKS)/outside_damaged.log
endif
	awk '/^  PIN pix_tdata\[5\]$$/ { pin = 1 } /^  END pix_tdata\[5\]$$/ { pin = 0 } \
	    pin && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 2); $$4 = sprintf("%.3f", $$4 + 2) } { print }' \
	    $< > $(CHECKS)/pin_off_edge.lef
	! cmp -s $< $(CHECKS)/pin_off_edge.lef
	! tclsh scripts/check_abstract.tcl $(CHECKS)/pin_off_edge.lef $(OUTLINE) > $(CHECKS)/pin_off_edge.log
	grep '^FAIL check_abstract: pin pix_tdata\[5\] is on neither the west nor the east edge' $(CHECKS)/pin_off_edge.log
	sed '/^  OBS/a\    VIA 20.000 20.000 VIA23 ;' $< > $(CHECKS)/via_unread.lef
	! tclsh scripts/check_abstract.tcl $(CHECKS)/via_unread.lef $(OUTLINE) > $(CHECKS)/via_unread.log
	grep '^FAIL check_abstract: .* line [0-9]* is not read: VIA ' $(CHECKS)/via_unread.log

# the chain pins of the abstract, which must meet those of the instance above and below
check-chain-abutment: $(VIEWS)/$(DESIGN).lef
	tclsh scripts/check_chain_abutment.tcl $<

# one chain pin moved east by one M5 track, and another on M7 instead of M5
check-chain-abutment-test: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(CHECKS)
	awk '/^  PIN cfg_out_data\[3\]$$/ { pin = 1 } /^  END cfg_out_data\[3\]$$/ { pin = 0 } \
	    pin && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.048); $$4 = sprintf("%.3f", $$4 + 0.048) } { print }' \
	    $< > $(CHECKS)/chain_moved.lef
	! cmp -s $< $(CHECKS)/chain_moved.lef
	! tclsh scripts/check_chain_abutment.tcl $(CHECKS)/chain_moved.lef > $(CHECKS)/chain_moved.log
	grep '^FAIL check_chain_abutment: pin cfg_in_data\[3\] is centred at x .* its partner cfg_out_data\[3\]' \
	    $(CHECKS)/chain_moved.log
	awk '/^  PIN cfg_in_valid$$/ { pin = 1 } /^  END cfg_in_valid$$/ { pin = 0 } \
	    pin && $$1 == "LAYER" && $$2 == "M5" { $$2 = "M7" } { print }' $< > $(CHECKS)/chain_layer.lef
	! cmp -s $< $(CHECKS)/chain_layer.lef
	! tclsh scripts/check_chain_abutment.tcl $(CHECKS)/chain_layer.lef > $(CHECKS)/chain_layer.log
	grep '^FAIL check_chain_abutment: pin cfg_in_valid is on M7, its partner cfg_out_valid on M5' $(CHECKS)/chain_layer.log

# nothing of the block in the notch of the GDS, or outside the box of a part without a notch
check-gds-notch: $(VIEWS)/$(DESIGN).gds
	$(PYTHON_EXE) scripts/check_gds_notch.py $< $(OUTLINE)

check-gds-notch-test: $(VIEWS)/$(DESIGN).gds
	@mkdir -p $(CHECKS)
ifneq ($(filter notch,$(OUTLINE_SHAPE)),)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.top_cell().shapes(layout.layer(30, 0)).insert(db.DBox(200, 120, 201, 121)); layout.write(sys.argv[2])' \
	    $< $(CHECKS)/notch_damaged.gds
	! $(PYTHON_EXE) scripts/check_gds_notch.py $(CHECKS)/notch_damaged.gds $(OUTLINE)
else
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    top = layout.top_cell(); box = top.dbbox(); \
	    top.shapes(layout.layer(30, 0)).insert(db.DBox(box.right + 1, 10, box.right + 2, 11)); layout.write(sys.argv[2])' \
	    $< $(CHECKS)/outside_damaged.gds
	! $(PYTHON_EXE) scripts/check_gds_notch.py $(CHECKS)/outside_damaged.gds $(OUTLINE) > $(CHECKS)/outside_damaged_gds.log
	grep '^FAIL check_gds_notch: layer 30/0 reaches outside the box' $(CHECKS)/outside_damaged_gds.log
endif
	! $(PYTHON_EXE) scripts/check_gds_notch.py $< $(OUTLINE_OTHER) > $(CHECKS)/other_outline_gds.log
	grep "^FAIL check_gds_notch: the cell's box .* is not the description's" $(CHECKS)/other_outline_gds.log

# threshold voltage mix

check-vt: $(VIEWS)/$(DESIGN).v
	tclsh scripts/check_vt.tcl $< $(OUTLINE)

check-vt-test: $(VIEWS)/$(DESIGN).v
	@mkdir -p $(CHECKS)
	sed -E 's/^(\s*\w+_ASAP7_75t_)R(\s)/\1SL\2/' $< > $(CHECKS)/vt_damaged.v
	! tclsh scripts/check_vt.tcl $(CHECKS)/vt_damaged.v $(OUTLINE) > $(CHECKS)/vt_damaged.log
	grep '^FAIL check_vt: SLVT is .* of cells, above' $(CHECKS)/vt_damaged.log

# the netlist under another part's macro set
check-vt-macro-set-test: $(VIEWS)/$(DESIGN).v
	@mkdir -p $(CHECKS)
	! tclsh scripts/check_vt.tcl $< $(MACRO_SET_OTHER) > $(CHECKS)/vt_macro_set.log
	grep "^FAIL check_vt: 0 .* in .*, the macro set of $(MACRO_SET_OTHER) has [0-9]*" $(CHECKS)/vt_macro_set.log

# frozen outline, and utilization at the start and end of placement

# the check from a start-of-placement DEF, under the part's description or the one given second
utilization_on = OUTLINE=$(or $(2),$(OUTLINE)) CHECK_START_DEF=$(1) CHECK_END_DEF=$(HANDOFF_DEF) \
    $(CHECK_RUN) scripts/check_utilization.tcl

check-utilization: $(START_DEF) $(HANDOFF_DB)
	$(call utilization_on,$(START_DEF))

# A die one row (270 database units) taller than the frozen one, and the layout under the other part's
# description. A part sized from its netlist must also refuse a start of placement with one more bank
# macro, whose area gives a larger box.
check-utilization-test: $(START_DEF) $(HANDOFF_DB)
	@mkdir -p $(CHECKS)
	awk '/^DIEAREA/ { $$8 += 270 } { print }' $(START_DEF) > $(CHECKS)/die_taller.def
	! $(call utilization_on,$(CHECKS)/die_taller.def) \
	    > $(CHECKS)/die_taller.log 2>&1
	grep '^FAIL check_utilization: .*outline: die' $(CHECKS)/die_taller.log
	! $(call utilization_on,$(START_DEF),$(OUTLINE_OTHER)) \
	    > $(CHECKS)/other_outline_utilization.log 2>&1
	grep '^FAIL check_utilization: .*outline: die' $(CHECKS)/other_outline_utilization.log
ifneq ($(filter netlist,$(OUTLINE_SHAPE)),)
	awk '/^COMPONENTS [0-9]+ ;/ { $$2 += 1; print; print "    - extra_ram $(firstword $(MACROS)) ;"; next } { print }' \
	    $(START_DEF) > $(CHECKS)/sram_added.def
	! $(call utilization_on,$(CHECKS)/sram_added.def) \
	    > $(CHECKS)/sram_added.log 2>&1
	grep '^FAIL check_utilization: .*the frozen box .* is not the sized box' $(CHECKS)/sram_added.log
endif

# input pin capacitance of the slow view, the largest of each pin's capacitances and range bounds; clk and
# scan_en are listed, not held to the limit
INPUT_VIEW ?= $(VIEWS)/$(DESIGN)_SS.lib

check-input-capacitance: $(INPUT_VIEW)
	python3 scripts/check_input_capacitance.py $<

# cfg_in_valid, which the view itself keeps under the limit, raised to 2.5 fF in its capacitance and, in a
# second copy, only in the upper bound of its rise_capacitance_range; then a capacitance that is no number
# and a range with one bound
check-input-capacitance-test: $(INPUT_VIEW)
	@mkdir -p $(CHECKS)
	-python3 scripts/check_input_capacitance.py $< > $(CHECKS)/input_capacitance.log
	grep -q '^check_input_capacitance: .* inputs, limit' $(CHECKS)/input_capacitance.log
	! grep '^FAIL check_input_capacitance: cfg_in_valid ' $(CHECKS)/input_capacitance.log
	gzip -dcf $< | awk '/pin\("cfg_in_valid"\)/ { pin = 1 } pin && $$1 == "capacitance" { $$3 = "2.5000;"; pin = 0 } { print }' \
	    > $(CHECKS)/capacitance_raised.lib
	! python3 scripts/check_input_capacitance.py $(CHECKS)/capacitance_raised.lib > $(CHECKS)/capacitance_raised.log
	grep '^FAIL check_input_capacitance: cfg_in_valid capacitance 2.5000 fF, more than 2.0 fF' $(CHECKS)/capacitance_raised.log
	gzip -dcf $< | awk '/pin\("cfg_in_valid"\)/ { pin = 1 } \
	    pin && $$1 == "rise_capacitance_range" { sub(/, *[-0-9.e]+\)/, ", 2.5000)"); pin = 0 } { print }' \
	    > $(CHECKS)/range_raised.lib
	grep -q 'rise_capacitance_range (.*, 2.5000);' $(CHECKS)/range_raised.lib
	! python3 scripts/check_input_capacitance.py $(CHECKS)/range_raised.lib > $(CHECKS)/range_raised.log
	grep '^FAIL check_input_capacitance: cfg_in_valid rise_capacitance_range high 2.5000 fF, more than 2.0 fF' \
	    $(CHECKS)/range_raised.log
	gzip -dcf $< | awk '/pin\("cfg_in_valid"\)/ { pin = 1 } pin && $$1 == "capacitance" { $$3 = "unknown;"; pin = 0 } { print }' \
	    > $(CHECKS)/capacitance_unread.lib
	! python3 scripts/check_input_capacitance.py $(CHECKS)/capacitance_unread.lib > $(CHECKS)/capacitance_unread.log
	grep '^FAIL check_input_capacitance: .* input cfg_in_valid capacitance: .* is not a number' $(CHECKS)/capacitance_unread.log
	gzip -dcf $< | awk '/pin\("cfg_in_valid"\)/ { pin = 1 } \
	    pin && $$1 == "fall_capacitance_range" { sub(/, *[-0-9.e]+\)/, ")"); pin = 0 } { print }' \
	    > $(CHECKS)/range_unread.lib
	! python3 scripts/check_input_capacitance.py $(CHECKS)/range_unread.lib > $(CHECKS)/range_unread.log
	grep '^FAIL check_input_capacitance: .* input cfg_in_valid fall_capacitance_range: .* is not a low and a high bound' \
	    $(CHECKS)/range_unread.log

# Clock insertion and slew, one session per corner and mode. The register mean keeps within
# INSERTION_TOLERANCE_PS of INSERTION_REFERENCE, and where SRAM_REFERENCE names a table, each SRAM clock
# pin within SRAM_TOLERANCE_PS of its arrival there.

INSERTION_REFERENCE := views/release-1.3/insertion.tsv
INSERTION_TOLERANCE_PS ?= 10
SRAM_REFERENCE ?= views/release-1.3/sram_clock_corners.tsv
SRAM_TOLERANCE_PS ?= $(INSERTION_TOLERANCE_PS)
# the run under the part's description, or the one given first
insertion_on = OUTLINE=$(or $(1),$(OUTLINE)) CHECK_DEF=$(HANDOFF_DEF) CHECK_SPEF=$(VIEWS)/$(DESIGN).spef \
    CHECK_REFERENCE=$(INSERTION_REFERENCE) CHECK_TOLERANCE=$(INSERTION_TOLERANCE_PS) CHECK_SRAM_REFERENCE=$(SRAM_REFERENCE) \
    CHECK_SRAM_TOLERANCE=$(SRAM_TOLERANCE_PS) $(CHECK_RUN) scripts/check_insertion.tcl
INSERTION_RUN = $(call insertion_on)

check-insertion: $(HANDOFF_DB) $(VIEWS)/$(DESIGN).spef
	@mkdir -p $(CHECKS)
	@failed=0; for corner in $(CORNERS); do for mode in $(MODES); do \
	    CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=constraints/$$mode.sdc $(INSERTION_RUN) \
	        > $(CHECKS)/insertion.$$corner.$$mode.log 2>&1 || failed=1; \
	    grep -v -E '^\[(INFO|WARNING)|^read ' $(CHECKS)/insertion.$$corner.$$mode.log; \
	done; done; exit $$failed

# A layout without a tree, which must fail on its insertion delay alone, an unreachable clock slew limit,
# and a reference mean 11 ps away.
check-insertion-test: $(TREELESS_DEF) $(HANDOFF_DB) $(VIEWS)/$(DESIGN).spef
	@mkdir -p $(CHECKS)
	! OUTLINE=$(OUTLINE) CHECK_CORNER=SS CHECK_MODE=func CHECK_SDC=constraints/func.sdc CHECK_DEF=$(TREELESS_DEF) CHECK_SPEF= \
	    $(CHECK_RUN) scripts/check_insertion.tcl > $(CHECKS)/insertion_treeless.log 2>&1
	grep '(ps, 0 buffers in the tree)$$' $(CHECKS)/insertion_treeless.log
	grep '^FAIL check_insertion: insertion delay [0-9.]* ps at .* is above 350 ps$$' $(CHECKS)/insertion_treeless.log
	test $$(grep -c '^FAIL' $(CHECKS)/insertion_treeless.log) -eq 1
	{ cat constraints/func.sdc; echo 'set_max_transition 1 -clock_path [get_clocks clk]'; } > $(CHECKS)/func_slew.sdc
	! CHECK_CORNER=SS CHECK_MODE=func CHECK_SDC=$(CHECKS)/func_slew.sdc $(INSERTION_RUN) > $(CHECKS)/insertion_slew.log 2>&1
	grep -m 3 '^FAIL check_insertion: clock slew [0-9.]* ps at .* is above 1 ps$$' $(CHECKS)/insertion_slew.log
	CHECK_CORNER=SS CHECK_MODE=func CHECK_SDC=constraints/func.sdc $(INSERTION_RUN) > $(CHECKS)/insertion_mean.log 2>&1
	awk '/^  register mean [0-9.]+ ps$$/ {printf "SS func %.1f\n", $$3 + 11}' $(CHECKS)/insertion_mean.log \
	    > $(CHECKS)/insertion_far.tsv
	test -s $(CHECKS)/insertion_far.tsv
	! OUTLINE=$(OUTLINE) CHECK_CORNER=SS CHECK_MODE=func CHECK_SDC=constraints/func.sdc CHECK_DEF=$(HANDOFF_DEF) \
	    CHECK_SPEF=$(VIEWS)/$(DESIGN).spef CHECK_REFERENCE=$(CHECKS)/insertion_far.tsv $(CHECK_RUN) scripts/check_insertion.tcl \
	    > $(CHECKS)/insertion_far.log 2>&1
	grep "^FAIL check_insertion: the register mean moved -11.0 ps from the reference's [0-9.]* ps, more than 10 ps$$" \
	    $(CHECKS)/insertion_far.log
	test $$(grep -c '^FAIL' $(CHECKS)/insertion_far.log) -eq 1

# The layout under another part's macro set, which has another count of SRAM clock pins (12 in the L and
# the rectangle, 18 in the memory derivative).
SRAM_CLOCK_PINS = $(shell python3 -c 'import sys; sys.path.insert(0, "flow"); import part; \
    print(part.clock_pin_count(part.load("$(1)")))')

check-insertion-macro-set-test: $(HANDOFF_DB) $(VIEWS)/$(DESIGN).spef
	@mkdir -p $(CHECKS)
	! CHECK_CORNER=SS CHECK_MODE=func CHECK_SDC=constraints/func.sdc $(call insertion_on,$(MACRO_SET_OTHER)) \
	    > $(CHECKS)/insertion_macro_set.log 2>&1
	grep '^FAIL check_insertion: $(call SRAM_CLOCK_PINS,$(OUTLINE)) SRAM clock pins on the clock network, the macro set of $(MACRO_SET_OTHER) has $(call SRAM_CLOCK_PINS,$(MACRO_SET_OTHER))$$' \
	    $(CHECKS)/insertion_macro_set.log

# The strict comparison at SS in mode func: references written from the layout's own figures pass at
# 2 ps, and fail with one SRAM pin 3 ps off or the register mean 3 ps off.
STRICT_INSERTION = OUTLINE=$(OUTLINE) CHECK_CORNER=SS CHECK_MODE=func CHECK_SDC=constraints/func.sdc CHECK_DEF=$(HANDOFF_DEF) \
    CHECK_SPEF=$(VIEWS)/$(DESIGN).spef CHECK_TOLERANCE=2 $(CHECK_RUN) scripts/check_insertion.tcl

check-insertion-strict-test: $(HANDOFF_DB) $(VIEWS)/$(DESIGN).spef
	@mkdir -p $(CHECKS)
	OUTLINE=$(OUTLINE) CHECK_CORNER=SS CHECK_MODE=func CHECK_SDC=constraints/func.sdc CHECK_DEF=$(HANDOFF_DEF) \
	    CHECK_SPEF=$(VIEWS)/$(DESIGN).spef $(CHECK_RUN) scripts/check_insertion.tcl > $(CHECKS)/insertion_own.log 2>&1
	awk '/^  register mean [0-9.]+ ps$$/ {print "SS func", $$3}' $(CHECKS)/insertion_own.log > $(CHECKS)/insertion_own.tsv
	awk '/ ps ahead of the register mean$$/ {print "SS func", $$1, $$2}' $(CHECKS)/insertion_own.log > $(CHECKS)/sram_own.tsv
	test $$(wc -l < $(CHECKS)/insertion_own.tsv) -eq 1 -a $$(wc -l < $(CHECKS)/sram_own.tsv) -eq $(call SRAM_CLOCK_PINS,$(OUTLINE))
	CHECK_REFERENCE=$(CHECKS)/insertion_own.tsv CHECK_SRAM_REFERENCE=$(CHECKS)/sram_own.tsv $(STRICT_INSERTION) \
	    > $(CHECKS)/insertion_strict.log 2>&1 || (grep FAIL $(CHECKS)/insertion_strict.log; false)
	grep -E '^  (register mean .* reference|SRAM clock pins against)|^PASS' $(CHECKS)/insertion_strict.log
	awk 'NR == 1 {$$4 += 3} {print}' $(CHECKS)/sram_own.tsv > $(CHECKS)/sram_pin_off.tsv
	! CHECK_REFERENCE=$(CHECKS)/insertion_own.tsv CHECK_SRAM_REFERENCE=$(CHECKS)/sram_pin_off.tsv $(STRICT_INSERTION) \
	    > $(CHECKS)/sram_pin_off.log 2>&1
	grep "^FAIL check_insertion: SRAM clock pin $$(head -1 $(CHECKS)/sram_pin_off.tsv | cut -d' ' -f3) moved -3.0 ps" \
	    $(CHECKS)/sram_pin_off.log
	test $$(grep -c '^FAIL' $(CHECKS)/sram_pin_off.log) -eq 1
	awk '{$$3 += 3} {print}' $(CHECKS)/insertion_own.tsv > $(CHECKS)/insertion_mean_off.tsv
	! CHECK_REFERENCE=$(CHECKS)/insertion_mean_off.tsv CHECK_SRAM_REFERENCE=$(CHECKS)/sram_own.tsv $(STRICT_INSERTION) \
	    > $(CHECKS)/insertion_mean_off.log 2>&1
	grep '^FAIL check_insertion: the register mean moved -3.0 ps .* more than 2 ps' $(CHECKS)/insertion_mean_off.log

# Setup and hold slack at every clock-gate enable, one session per corner in mode func. GATING_SPEF names
# the parasitics, with % for the corner where each has its own (a sign-off run's parasitics/%.spef).
GATING_SPEF ?= $(VIEWS)/$(DESIGN).spef
GATING_RUN = CHECK_DEF=$(HANDOFF_DEF) $(CHECK_RUN) scripts/gating_slack.tcl

check-gating: $(HANDOFF_DB) $(sort $(foreach corner,$(CORNERS),$(subst %,$(corner),$(GATING_SPEF))))
	@mkdir -p $(CHECKS)
	@failed=0; for corner in $(CORNERS); do \
	    CHECK_CORNER=$$corner CHECK_SDC=constraints/func.sdc CHECK_SPEF=$(subst %,$$corner,$(GATING_SPEF)) \
	        CHECK_TABLE=$(CHECKS)/gating.$$corner.tsv $(GATING_RUN) > $(CHECKS)/gating.$$corner.log 2>&1 || failed=1; \
	    grep -v -E '^\[(INFO|WARNING)|^read ' $(CHECKS)/gating.$$corner.log; \
	done; exit $$failed

# uncertainties that leave the enables short of setup and hold at SS, and one gate's enable made a false path
check-gating-test: $(HANDOFF_DB) $(subst %,SS,$(GATING_SPEF))
	@mkdir -p $(CHECKS)
	{ cat constraints/func.sdc; echo 'set_clock_uncertainty -setup 500 [get_clocks clk]'; \
	    echo 'set_clock_uncertainty -hold 200 [get_clocks clk]'; } > $(CHECKS)/gating_short.sdc
	! CHECK_CORNER=SS CHECK_SDC=$(CHECKS)/gating_short.sdc CHECK_SPEF=$(subst %,SS,$(GATING_SPEF)) $(GATING_RUN) \
	    > $(CHECKS)/gating_short.log 2>&1
	grep -E '^FAIL gating_slack: (setup|hold) slack -' $(CHECKS)/gating_short.log
	test $$(grep -c -E '^FAIL gating_slack: (setup|hold) slack -' $(CHECKS)/gating_short.log) -eq 2
	{ cat constraints/func.sdc; echo 'set_false_path -to [get_pins u_lane_clock_gate.u_icg/ENA]'; } > $(CHECKS)/gating_untimed.sdc
	! CHECK_CORNER=SS CHECK_SDC=$(CHECKS)/gating_untimed.sdc CHECK_SPEF=$(subst %,SS,$(GATING_SPEF)) $(GATING_RUN) \
	    > $(CHECKS)/gating_untimed.log 2>&1
	grep '^FAIL gating_slack: .* at u_lane_clock_gate.u_icg/ENA is not timed' $(CHECKS)/gating_untimed.log

# spare groups: each one complete, its inputs tied and its gate's test pin on scan_en, and every row
# site within reach of one

SPARES_DEF ?= $(HANDOFF_DEF)
SPARES_CHECKS = $(dir $(SPARES_DEF))checks/spares
SPARES_RUN = $(CHECK_RUN) scripts/check_spares.tcl

.PHONY: check-spares check-spares-test check-hold-margin check-hold-margin-test

check-spares: $(SPARES_DEF)
	CHECK_DEF=$< $(SPARES_RUN)

# every group with a cell in the south-west 60 um square taken out, and then one gate's test pin
# moved to its group's tie net and one NAND input left open
check-spares-test: $(SPARES_DEF)
	@mkdir -p $(SPARES_CHECKS)
	awk 'NR == FNR { if ($$1 == "-" && $$2 ~ /^spare_g[0-9]+_/ && $$5 == "FIXED" && $$7 < 60000 && $$8 < 60000) { \
	        split($$2, part, "_"); gone[part[2]] = 1 }; next } \
	    /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$2 ~ /^spare_g/ { split($$2, part, "_"); if (part[2] in gone) next } \
	    !inside { for (group in gone) gsub("\\( spare_" group "_[A-Za-z0-9_]+ [A-Za-z0-9]+ \\)", "") } \
	    { print }' $< $< > $(SPARES_CHECKS)/groups_removed.def
	! CHECK_DEF=$(SPARES_CHECKS)/groups_removed.def $(SPARES_RUN) > $(SPARES_CHECKS)/groups_removed.log 2>&1
	grep '^FAIL check_spares: the farthest row site is .* more than' $(SPARES_CHECKS)/groups_removed.log
	gate=$$(grep -m1 -o 'spare_g[0-9]*_gate ' $< | tr -d ' ') && group=$${gate%_gate} && \
	sed -E -e "s/ \( $$gate SE \)//" -e "/^ *- $${group}_low0 / s/\$$/ ( $$gate SE )/" \
	    -e "s/ \( $${group}_nand0 A \)//" $< > $(SPARES_CHECKS)/pins_moved.def
	! CHECK_DEF=$(SPARES_CHECKS)/pins_moved.def $(SPARES_RUN) > $(SPARES_CHECKS)/pins_moved.log 2>&1
	grep '^FAIL check_spares: test pin .* not on the scan_en tree' $(SPARES_CHECKS)/pins_moved.log
	grep '^FAIL check_spares: input spare_g[0-9]*_nand0/A is open' $(SPARES_CHECKS)/pins_moved.log

# scan shift through every chain, on the hand-off netlist unless another is named (placed.v, say)

SHIFT_NETLIST ?= $(VIEWS)/$(DESIGN).v
# the run under the part's description, or the one given first
scan_shift_on = OUTLINE=$(or $(1),$(OUTLINE)) SCAN_REPORT=$(CHAIN_REPORT) $(CHECK_RUN) scripts/scan_shift.tcl
SCAN_RUN = $(call scan_shift_on)

scan-shift: $(SHIFT_NETLIST) $(CHAIN_REPORT)
	SCAN_NETLIST=$< SCAN_WORK=$(CHECKS)/scan $(SCAN_RUN)

# One flop's scan enable tied off, which the trace passes and the simulation must catch on that flop's
# chain alone, then the lane clock gate's test pin, which the simulation must catch as well as the
# trace, and a flop that is on no chain and not a spare.
scan-shift-test: $(SHIFT_NETLIST) $(CHAIN_REPORT)
	@mkdir -p $(CHECKS)
	sed "0,/\.SE(/ s/\.SE([^)]*)/.SE(1'b0)/" $< > $(CHECKS)/scan_damaged.v
	! cmp -s $< $(CHECKS)/scan_damaged.v
	! SCAN_NETLIST=$(CHECKS)/scan_damaged.v SCAN_WORK=$(CHECKS)/scan_test $(SCAN_RUN) > $(CHECKS)/scan_test.log 2>&1
	grep '^FAIL chain [0-9]*: [0-9]* flops, [0-9]* of [0-9]* bits wrong from cycle [0-9]*$$' $(CHECKS)/scan_test.log
	grep '^SCAN FAIL: 1 chains$$' $(CHECKS)/scan_test.log
	test "$$(grep '^FAIL' $(CHECKS)/scan_test.log | grep -c -v -E '^FAIL (chain [0-9]+: |scan_shift: see .*/sim.log$$)')" -eq 0
	sed "/u_lane_clock_gate\.u_icg /,/;/ s/\.SE([^)]*)/.SE(1'b0)/" $< > $(CHECKS)/scan_gate_damaged.v
	! cmp -s $< $(CHECKS)/scan_gate_damaged.v
	! SCAN_NETLIST=$(CHECKS)/scan_gate_damaged.v SCAN_WORK=$(CHECKS)/scan_gate_test $(SCAN_RUN) \
	    > $(CHECKS)/scan_gate_test.log 2>&1
	grep -E '^(FAIL|SCAN)' $(CHECKS)/scan_gate_test.log
	grep -q 'test pin of clock gate .*u_lane_clock_gate' $(CHECKS)/scan_gate_test.log
	grep -q '^FAIL chain' $(CHECKS)/scan_gate_test.log
	sed "/^endmodule/i\\ SDFHx1_ASAP7_75t_R stray_flop (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(1'b0));" $< > $(CHECKS)/scan_stray.v
	! SCAN_NETLIST=$(CHECKS)/scan_stray.v SCAN_WORK=$(CHECKS)/scan_stray_test $(SCAN_RUN) > $(CHECKS)/scan_stray_test.log 2>&1
	grep '^FAIL scan_shift: flops on no chain that are not spares (1): stray_flop' $(CHECKS)/scan_stray_test.log

# the netlist under another part's macro set, whose models it does not instantiate
scan-shift-macro-set-test: $(SHIFT_NETLIST) $(CHAIN_REPORT)
	@mkdir -p $(CHECKS)
	! SCAN_NETLIST=$< SCAN_WORK=$(CHECKS)/scan_macro_set_test $(call scan_shift_on,$(MACRO_SET_OTHER)) \
	    > $(CHECKS)/scan_macro_set_test.log 2>&1
	grep "^FAIL scan_shift: macro .* is not in the part's macro set" $(CHECKS)/scan_macro_set_test.log
	grep '^FAIL scan_shift: expected one .* found 0' $(CHECKS)/scan_macro_set_test.log

# Liberty views against the routed block

# the run under the part's description, or the one given first
compare_on = OUTLINE=$(or $(1),$(OUTLINE)) COMPARE_SDC=$(CHECKS)/func_views.sdc $(CHECK_RUN) scripts/compare_views.tcl
COMPARE_RUN = $(call compare_on)

$(CHECKS)/compare/flat.%.arcs: $(HANDOFF_DB) $(VIEWS)/$(DESIGN).spef $(CHECKS)/func_views.sdc scripts/compare_views.tcl
	@mkdir -p $(@D)
	COMPARE_WORK=$(@D) COMPARE_SIDE=flat COMPARE_CORNER=$* COMPARE_DEF=$(HANDOFF_DEF) COMPARE_SPEF=$(VIEWS)/$(DESIGN).spef $(COMPARE_RUN) \
	    > $(CHECKS)/compare/flat.$*.log 2>&1 || (tail -20 $(CHECKS)/compare/flat.$*.log; false)

# The log of a failing comparison is kept, since it goes out with the views, and the verdict is taken
# from its last line. Every block side runs first because each one rewrites the shell netlist that
# the models are read into.
compare_passed = tail -1 $(1) | grep -q '^PASS compare_views'

$(AGREEMENT_LOGS): $(CHECKS)/compare/model.%.log: $(CORNERS:%=$(CHECKS)/compare/flat.%.arcs) $(VIEWS)/$(DESIGN)_%.lib \
    $(VIEWS)/$(DESIGN).lef
	-COMPARE_WORK=$(@D) COMPARE_SIDE=model COMPARE_CORNER=$* COMPARE_LIB=$(VIEWS)/$(DESIGN)_$*.lib $(COMPARE_RUN) > $@ 2>&1

compare-views: $(AGREEMENT_LOGS)
	@failed=0; for log in $^; do \
	    grep -E '^(PASS|FAIL|compare_views|  (setup|hold|output))' $$log; \
	    $(call compare_passed,$$log) || failed=1; \
	done; exit $$failed

$(VIEW_REPORTS): $(VIEWS)/$(DESIGN)_%_agreement.log: $(CHECKS)/compare/model.%.log
	cp $< $@

# The fast model against slow timing, which must fail on arcs that differ and on nothing else.
compare-views-test: $(CHECKS)/compare/flat.SS.arcs $(VIEWS)/$(DESIGN)_FF.lib $(VIEWS)/$(DESIGN).lef
	rm -rf $(CHECKS)/compare_test && mkdir -p $(CHECKS)/compare_test
	cp $(CHECKS)/compare/flat.SS.arcs $(CHECKS)/compare/context.v $(CHECKS)/compare_test/
	-COMPARE_WORK=$(CHECKS)/compare_test COMPARE_SIDE=model COMPARE_CORNER=SS COMPARE_LIB=$(VIEWS)/$(DESIGN)_FF.lib $(COMPARE_RUN) \
	    > $(CHECKS)/compare_test/model.SS.log 2>&1
	tail -3 $(CHECKS)/compare_test/model.SS.log
	! $(call compare_passed,$(CHECKS)/compare_test/model.SS.log)
	grep '^FAIL compare_views: SS, [0-9]* arcs differ by more than [0-9.]* ps or are missing (see .*)$$' \
	    $(CHECKS)/compare_test/model.SS.log
	test $$(grep -c '^FAIL' $(CHECKS)/compare_test/model.SS.log) -eq 1

# the routed block under another part's macro set
compare-views-macro-set-test: $(HANDOFF_DB) $(VIEWS)/$(DESIGN).spef $(CHECKS)/func_views.sdc
	rm -rf $(CHECKS)/compare_macro_set && mkdir -p $(CHECKS)/compare_macro_set
	! COMPARE_WORK=$(CHECKS)/compare_macro_set COMPARE_SIDE=flat COMPARE_CORNER=SS COMPARE_DEF=$(HANDOFF_DEF) \
	    COMPARE_SPEF=$(VIEWS)/$(DESIGN).spef $(call compare_on,$(MACRO_SET_OTHER)) > $(CHECKS)/compare_macro_set/flat.SS.log 2>&1
	grep "^FAIL compare_views: SS: macro .* is not in the part's macro set" $(CHECKS)/compare_macro_set/flat.SS.log
	grep '^FAIL compare_views: SS: expected one .* found 0' $(CHECKS)/compare_macro_set/flat.SS.log

# A release's LEF and Liberty views, less their first line (the writer's comment with its version), and its
# clock insertion tables, written into RELEASE_OUT as the reference of the next release; RELEASE_TEXT
# names the release, run and commit in the tables. The insertion logs are those of make check-insertion.
REFERENCE_VIEWS := $(DESIGN).lef $(CORNERS:%=$(DESIGN)_%.lib)

release-reference: $(addprefix $(VIEWS)/,$(REFERENCE_VIEWS)) $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),\
    $(CHECKS)/insertion.$(corner).$(mode).log))
	test -n "$(RELEASE_OUT)" -a -n "$(RELEASE_TEXT)"
	@mkdir -p $(RELEASE_OUT)
	for view in $(REFERENCE_VIEWS); do \
	    head -1 $(VIEWS)/$$view | grep -q -E '^(#|/\*)'; \
	    tail -n +2 $(VIEWS)/$$view | gzip -9n > $(RELEASE_OUT)/$$view.gz; \
	    test "$$(tail -n +2 $(VIEWS)/$$view | sha256sum)" = "$$(gzip -dc $(RELEASE_OUT)/$$view.gz | sha256sum)"; \
	    echo "$$(gzip -dc $(RELEASE_OUT)/$$view.gz | sha256sum | cut -c1-64)  $$view"; \
	done
	tclsh scripts/insertion_reference.tcl $(CHECKS) "$(RELEASE_TEXT)" $(RELEASE_OUT) $(OUTLINE)

# views against those of release 1.3, which the repository keeps compressed; CURRENT_VIEWS names
# another folder, such as the release's own
RELEASE_VIEWS := views/release-1.3
CURRENT_VIEWS ?= $(VIEWS)
RELEASE_CHECKS := $(CHECKS)/release
view_file = $(or $(wildcard $(1)/$(2).gz),$(1)/$(2))
RELEASE_LEF = $(call view_file,$(RELEASE_VIEWS),$(DESIGN).lef)
CURRENT_LEF = $(call view_file,$(CURRENT_VIEWS),$(DESIGN).lef)
RELEASE_LIB = $(call view_file,$(RELEASE_VIEWS),$(DESIGN)_$(1).lib)
CURRENT_LIB = $(call view_file,$(CURRENT_VIEWS),$(DESIGN)_$(1).lib)

compare-abstract: $(RELEASE_LEF) $(CURRENT_LEF)
	tclsh scripts/compare_abstract.tcl $(RELEASE_LEF) $(CURRENT_LEF) $(OUTLINE)

# The damaged abstracts are copies of the release's own, which passes against itself, so each one
# fails on its damage alone: a pin moved, and an M3 obstruction and an implant by the notch or, for a
# part without a notch, an M3 obstruction east of the die. The release's abstract also fails under the
# other part's description.
compare-abstract-test: $(RELEASE_LEF)
	@mkdir -p $(RELEASE_CHECKS)
	tclsh scripts/compare_abstract.tcl $< $< $(OUTLINE) | tail -1
	gzip -dcf $< | awk '/^  PIN clk$$/ {pin = 1} /^  END clk$$/ {pin = 0} \
	    pin && $$1 == "RECT" {$$3 += 0.192; $$5 += 0.192} {print}' > $(RELEASE_CHECKS)/pin_moved.lef
	! tclsh scripts/compare_abstract.tcl $< $(RELEASE_CHECKS)/pin_moved.lef $(OUTLINE) > $(RELEASE_CHECKS)/pin_moved.log
	grep "FAIL compare_abstract: pin clk has other shapes" $(RELEASE_CHECKS)/pin_moved.log
ifneq ($(filter notch,$(OUTLINE_SHAPE)),)
	gzip -dcf $< | sed '/^  OBS/a\    LAYER M3 ;\n      RECT 168.400 120.000 168.410 121.000 ;' \
	    > $(RELEASE_CHECKS)/obstruction_added.lef
	! tclsh scripts/compare_abstract.tcl $< $(RELEASE_CHECKS)/obstruction_added.lef $(OUTLINE) \
	    > $(RELEASE_CHECKS)/obstruction_added.log
	grep 'FAIL compare_abstract: M3 obstruction .* nearer than' $(RELEASE_CHECKS)/obstruction_added.log
	gzip -dcf $< | sed '/^  OBS/a\    LAYER LVTN ;\n      RECT 167.000 96.500 167.100 96.600 ;' \
	    > $(RELEASE_CHECKS)/implant_added.lef
	! tclsh scripts/compare_abstract.tcl $< $(RELEASE_CHECKS)/implant_added.lef $(OUTLINE) > $(RELEASE_CHECKS)/implant_added.log
	grep 'FAIL compare_abstract: LVTN obstruction .* nearer than the release.s .* on any VTN layer' \
	    $(RELEASE_CHECKS)/implant_added.log
else
	gzip -dcf $< | awk '$$1 == "SIZE" { width = $$2 } { print } /^  OBS/ { print "    LAYER M3 ;"; \
	    printf "      RECT %.3f 10.000 %.3f 10.100 ;\n", width + 0.1, width + 0.2 }' > $(RELEASE_CHECKS)/obstruction_outside.lef
	! tclsh scripts/compare_abstract.tcl $< $(RELEASE_CHECKS)/obstruction_outside.lef $(OUTLINE) \
	    > $(RELEASE_CHECKS)/obstruction_outside.log
	grep 'FAIL compare_abstract: M3 obstruction at .* leaves the die' $(RELEASE_CHECKS)/obstruction_outside.log
endif
	! tclsh scripts/compare_abstract.tcl $< $< $(OUTLINE_OTHER) > $(RELEASE_CHECKS)/other_outline.log
	grep "FAIL compare_abstract: SIZE .* is not the description's" $(RELEASE_CHECKS)/other_outline.log

# One report for each corner, with every arc that moves by more than 2 ps. The clock tree paths are
# held to LIBERTY_TOLERANCE_PS, and with LIBERTY_STRICT set every arc as well, and every pin's capacitance
# to its release value.
LIBERTY_TOLERANCE_PS ?= 10
LIBERTY_STRICT ?=
LIBERTY_OPTIONS = --tolerance $(LIBERTY_TOLERANCE_PS) $(if $(LIBERTY_STRICT),--strict)

compare-liberty: $(foreach corner,$(CORNERS),$(call RELEASE_LIB,$(corner)) $(call CURRENT_LIB,$(corner)))
	@mkdir -p $(RELEASE_CHECKS)
	@failed=0; $(foreach corner,$(CORNERS),python3 scripts/compare_liberty.py $(LIBERTY_OPTIONS) $(corner) \
	    $(call RELEASE_LIB,$(corner)) $(call CURRENT_LIB,$(corner)) $(RELEASE_CHECKS)/liberty_$(corner).rpt || failed=1;) \
	    exit $$failed

# the release's SS view with its clock tree paths 11 ps later, and without the first arc of cfg_in_valid
compare-liberty-test: $(call RELEASE_LIB,SS)
	@mkdir -p $(RELEASE_CHECKS)
	python3 scripts/compare_liberty.py SS $< $< $(RELEASE_CHECKS)/release_SS.rpt | tail -1
	gzip -dc $< | awk '/timing_type : m(in|ax)_clock_tree_path/ {tree = 1} /^      }/ {tree = 0} \
	    tree && /values\(/ {text = ""; rest = $$0; while (match(rest, /[-0-9.]+/)) { \
	        text = text substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + 11); rest = substr(rest, RSTART + RLENGTH) }; \
	        $$0 = text rest} {print}' > $(RELEASE_CHECKS)/tree_shifted.lib
	! python3 scripts/compare_liberty.py SS $< $(RELEASE_CHECKS)/tree_shifted.lib $(RELEASE_CHECKS)/tree_shifted.rpt \
	    > $(RELEASE_CHECKS)/tree_shifted.log
	grep 'FAIL compare_liberty: SS: clk m.._clock_tree_path .* moves by +11.00 to +11.00 ps' $(RELEASE_CHECKS)/tree_shifted.log
	gzip -dc $< | awk '/pin\("cfg_in_valid"\)/ {pin = 1} pin && !done && /timing\(\) \{/ {skip = 1} \
	    skip {depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) {skip = 0; done = 1}; next} {print}' \
	    > $(RELEASE_CHECKS)/arc_dropped.lib
	! python3 scripts/compare_liberty.py SS $< $(RELEASE_CHECKS)/arc_dropped.lib $(RELEASE_CHECKS)/arc_dropped.rpt \
	    > $(RELEASE_CHECKS)/arc_dropped.log
	grep 'FAIL compare_liberty: SS: arc cfg_in_valid clk hold_rising .* missing' $(RELEASE_CHECKS)/arc_dropped.log

# The strict comparison passes on the release's SS view against itself, and fails on one arc 3 ps later,
# on the clock tree paths 3 ps later and on one pin's capacitance 0.001 fF higher.
STRICT_LIBERTY = python3 scripts/compare_liberty.py --strict --tolerance 2 SS $(call RELEASE_LIB,SS)
shift_numbers = text = ""; rest = $$0; while (match(rest, /[-0-9.]+/)) { \
    text = text substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + $(1)); rest = substr(rest, RSTART + RLENGTH) }; \
    $$0 = text rest

compare-liberty-strict-test: $(call RELEASE_LIB,SS)
	@mkdir -p $(RELEASE_CHECKS)
	$(STRICT_LIBERTY) $< $(RELEASE_CHECKS)/strict_SS.rpt | tail -1
	gzip -dc $< | awk '/pin\("seam_tdata\[0\]"\)/ {pin = 1} pin && /cell_rise\(/ {pin = 0; table = 1; print; next} \
	    table && /\}/ {table = 0} table {$(call shift_numbers,3)} {print}' > $(RELEASE_CHECKS)/arc_later.lib
	! $(STRICT_LIBERTY) $(RELEASE_CHECKS)/arc_later.lib $(RELEASE_CHECKS)/arc_later.rpt > $(RELEASE_CHECKS)/arc_later.log
	grep 'FAIL compare_liberty: SS: arc seam_tdata\[0\] clk rising_edge - early moves by +3.00 ps in cell_rise' \
	    $(RELEASE_CHECKS)/arc_later.log
	test $$(grep -c '^FAIL' $(RELEASE_CHECKS)/arc_later.log) -eq 1
	gzip -dc $< | awk '/timing_type : m(in|ax)_clock_tree_path/ {tree = 1} /^      }/ {tree = 0} \
	    tree && /values\(/ {$(call shift_numbers,3)} {print}' > $(RELEASE_CHECKS)/tree_later.lib
	! $(STRICT_LIBERTY) $(RELEASE_CHECKS)/tree_later.lib $(RELEASE_CHECKS)/tree_later.rpt > $(RELEASE_CHECKS)/tree_later.log
	grep 'FAIL compare_liberty: SS: clk m.._clock_tree_path .* moves by +3.00 to +3.00 ps, more than 2 ps' \
	    $(RELEASE_CHECKS)/tree_later.log
	gzip -dc $< | awk '/pin\("seam_tdata\[0\]"\)/ {pin = 1} pin && $$1 == "rise_capacitance" { \
	    $$3 = sprintf("%.6f;", $$3 + 0.001); pin = 0 } {print}' > $(RELEASE_CHECKS)/capacitance_changed.lib
	! $(STRICT_LIBERTY) $(RELEASE_CHECKS)/capacitance_changed.lib $(RELEASE_CHECKS)/capacitance_changed.rpt \
	    > $(RELEASE_CHECKS)/capacitance_changed.log
	grep 'FAIL compare_liberty: SS: pin seam_tdata\[0\] rise_capacitance changes by +0.0010 fF' \
	    $(RELEASE_CHECKS)/capacitance_changed.log

# hold by endpoint in the ECO stage against a sign-off run's fast-corner parasitics, as the
# derivation of the ECO stage's hold margin needs; HOLD_RUN names the sign-off run's folder
HOLD_RUN ?= build/signoff/$(DESIGN)

HOLD_RUN_SCRIPT = HOLD_SDC=constraints/func.sdc HOLD_DEF=$(HANDOFF_DEF) HOLD_SPEF=$(HOLD_RUN)/parasitics/FF.spef \
    $(CHECK_RUN) scripts/hold_correlation.tcl

hold-correlation: $(HANDOFF_DEF) $(BUILD)/eco.odb
	@mkdir -p $(CHECKS)
	test -f $(HOLD_RUN)/parasitics/FF.spef
	$(HOLD_RUN_SCRIPT) > $(CHECKS)/hold_correlation.log 2>&1 || (tail -5 $(CHECKS)/hold_correlation.log; false)
	grep '^hold_correlation' $(CHECKS)/hold_correlation.log
	HOLD_CLOCK_CELL=HB1xp67_ASAP7_75t_R $(HOLD_RUN_SCRIPT) > $(CHECKS)/hold_correlation_edge.log 2>&1 \
	    || (tail -5 $(CHECKS)/hold_correlation_edge.log; false)
	grep '^hold_correlation' $(CHECKS)/hold_correlation_edge.log

# Power by SRAM, register group and clock tree, from a sign-off run's folder (POWER_RUN, the part's own
# run under its sign-off configuration's name) with the part's limits; the SRAMs are the macros of the
# part's description.
POWER_RUN ?= $(PART_RUN)
POWER_LIMITS = $(SIGNOFF_CONFIG:.toml=.limits.toml)

power-split:
	@mkdir -p $(CHECKS)
	python3 scripts/power_split.py $(POWER_RUN) $(POWER_LIMITS) $(OUTLINE) > $(CHECKS)/power_split.rst
	sed -n '/^Power by part/,/^SRAMs/p' $(CHECKS)/power_split.rst

# the run's netlist under another part's macro set
power-split-macro-set-test:
	@mkdir -p $(CHECKS)
	! python3 scripts/power_split.py $(POWER_RUN) $(POWER_LIMITS) $(MACRO_SET_OTHER) > $(CHECKS)/power_macro_set.log 2>&1
	grep '^power_split: [0-9]* macros are not in the macro set of $(MACRO_SET_OTHER)' $(CHECKS)/power_macro_set.log

# Hold at FF in both modes of the part's own sign-off run, against the margin that the block keeps for
# flat timing at the chip (plan, Repair and ECO). The fault run gives a copy of the run's report the
# hold of +1.9 ps in func that an ECO ended at +5 ps in its own timer could sign off with.
HOLD_MARGIN_PS := 6
HOLD_MARGIN_RUN ?= $(PART_RUN)
HOLD_MARGIN_FAULT = $(CHECKS)/hold_margin_fault

check-hold-margin:
	python3 scripts/check_hold_margin.py $(HOLD_MARGIN_RUN) --margin-ps $(HOLD_MARGIN_PS) --modes func shift

check-hold-margin-test:
	rm -rf $(HOLD_MARGIN_FAULT) && mkdir -p $(HOLD_MARGIN_FAULT)
	python3 -c 'import json, re, sys; report = json.load(open(sys.argv[1])); \
	    items = [item for item in report["checks"]["slack"]["items"] if item["name"] == "hold/func/FF"]; \
	    assert len(items) == 1, "no item hold/func/FF"; \
	    items[0]["text"] = re.sub(r"^-?[0-9.e-]+ ns", "0.0019 ns", items[0]["text"]); \
	    json.dump(report, open(sys.argv[2], "w"))' $(HOLD_MARGIN_RUN)/report.json $(HOLD_MARGIN_FAULT)/report.json
	! python3 scripts/check_hold_margin.py $(HOLD_MARGIN_FAULT) --margin-ps $(HOLD_MARGIN_PS) --modes func shift \
	    > $(HOLD_MARGIN_FAULT)/check.log
	grep '^FAIL check-hold-margin: hold/func/FF +1.9 ps below +6.0 ps' $(HOLD_MARGIN_FAULT)/check.log

# testbench seams against the reference model
model-agreement:
	$(MAKE) -f tb/bench.mk bench BENCH_PERIOD=$(GRADE_PERIOD) BENCH_THREADS=$(CHECK_THREADS) BENCH_OUT=$(CHECKS)/bench

# A derivative's release command and sign-off run, with its steps in PREFIX_STEPS, and its insertion check
# without the L's references; every other PREFIX-target is the target of the part's own make. Called as
# derivative_targets,prefix,part,VARIABLE_PREFIX. The first whole run records its figures
# (VARIABLE_PREFIX_SIGNOFF_FLAGS=--record); a release run holds the release bars.
define derivative_targets
$(3)_MAKE = $$(MAKE) --no-print-directory PART=$(2)
$(3)_SIGNOFF_FLAGS ?= --release

.PHONY: $(1)-signoff $(1)-signoff-run $(1)-check-insertion

$(1)-signoff:
	scripts/run_tests.sh $$($(3)_STEPS)

$(1)-signoff-run:
	$$($(3)_MAKE) gds
	signoff run signoff/$(2).toml $$($(3)_SIGNOFF_FLAGS) -j 8

$(1)-check-insertion:
	$$($(3)_MAKE) check-insertion INSERTION_REFERENCE= SRAM_REFERENCE=

$(1)-%:
	$$($(3)_MAKE) $$*
endef

# the whole sign-off and the release command: layout to GDS, the sign-off command on both
# configurations, the power split of the part's run, the views and the project's own scripts; every step
# runs, and the target fails where any of them fails
SIGNOFF_STEPS := gds signoff-run signoff-run-800 check-hold-margin check-hold-margin-test power-split \
    power-split-macro-set-test views check-vt check-utilization check-insertion check-gating check-spares \
    scan-shift compare-views compare-abstract compare-liberty grade-equivalence model-agreement test-xprop \
    $(INPUT_CAPACITANCE_STEP)

.PHONY: signoff signoff-run signoff-run-800

signoff:
	scripts/run_tests.sh $(SIGNOFF_STEPS)

# Both runs hold the release bars (--release), so that nothing may be open and the figures keep to
# runs/signoff.csv; the second holds the same layout to the 800 MHz part's limits.
signoff-run: $(BUILD)/$(DESIGN).gds
	signoff run $(SIGNOFF_CONFIG) --release -j 8

signoff-run-800: $(BUILD)/$(DESIGN).gds
	signoff run signoff/$(DESIGN).toml --release -j 8

# slack by unit of a sign-off run, setup at SS and hold at FF with output and SRAM input hold, for the
# run records; the fault run points it at a run folder without parasitics
UNIT_RUN ?= $(PART_RUN)
UNIT_SCRIPT = CLK_PERIOD_PS=$(CLK_PERIOD_PS) $(CHECK_RUN) scripts/unit_slack.tcl

.PHONY: unit-slack unit-slack-test

unit-slack:
	@mkdir -p $(CHECKS)
	for corner in SS FF; do \
	    UNIT_RUN=$(UNIT_RUN) UNIT_CORNER=$$corner $(UNIT_SCRIPT) > $(CHECKS)/unit_slack.$$corner.log 2>&1 \
	        || { tail -5 $(CHECKS)/unit_slack.$$corner.log; exit 1; }; \
	    grep '^unit_slack' $(CHECKS)/unit_slack.$$corner.log; \
	done

unit-slack-test:
	@mkdir -p $(CHECKS)/unit_slack_test/layout
	test -f $(UNIT_RUN)/layout/final.def
	ln -sf $(abspath $(UNIT_RUN)/layout/final.def) $(CHECKS)/unit_slack_test/layout/final.def
	! UNIT_RUN=$(CHECKS)/unit_slack_test UNIT_CORNER=FF $(UNIT_SCRIPT) > $(CHECKS)/unit_slack_test.log 2>&1
	grep 'unit_slack: no .*FF.spef' $(CHECKS)/unit_slack_test.log

# the ten worst setup endpoints at SS of a sign-off run, for the run records; the fault run points it at
# a run folder without parasitics
ENDPOINTS_RUN ?= build/signoff/$(DESIGN)_900
ENDPOINTS_SCRIPT = CLK_PERIOD_PS=$(CLK_PERIOD_PS) PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_RUN) scripts/worst_endpoints.tcl

.PHONY: worst-endpoints worst-endpoints-test

worst-endpoints:
	@mkdir -p $(CHECKS)
	ENDPOINTS_RUN=$(ENDPOINTS_RUN) $(ENDPOINTS_SCRIPT) > $(CHECKS)/worst_endpoints.log 2>&1 \
	    || (tail -5 $(CHECKS)/worst_endpoints.log; false)
	sed -n '/^rank /,$$p' $(CHECKS)/worst_endpoints.log

worst-endpoints-test:
	@mkdir -p $(CHECKS)/endpoints_test/layout
	test -f $(ENDPOINTS_RUN)/layout/final.odb
	ln -sf $(abspath $(ENDPOINTS_RUN)/layout/final.odb) $(CHECKS)/endpoints_test/layout/final.odb
	! ENDPOINTS_RUN=$(CHECKS)/endpoints_test $(ENDPOINTS_SCRIPT) > $(CHECKS)/endpoints_test.log 2>&1
	grep 'worst_endpoints: no .*SS.spef' $(CHECKS)/endpoints_test.log
