SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := ningaui_sfe
# the part: the L-shaped grade (ningaui_sfe), the rectangular derivative (ningaui_sfe_rect) or the 64-bit
# memory derivative (ningaui_sfe_ram64), each with its description and build folder
PART ?= $(DESIGN)
BUILD := build/$(PART)
OUTLINE := outline/$(PART).json
GRADE_DESIGN := design_900.json
# The part's description names its design description (the RTL files) and its macro set: each kit
# master, its model and the macro instances inside the wrappers (flow/part.py, flow/outline.tcl).
PART_DESIGN := $(shell python3 -c 'import json; print(json.load(open("$(OUTLINE)"))["design"])')
MACROS := $(shell python3 -c 'import sys; sys.path.insert(0, "flow"); import part; print(" ".join(part.masters(part.load("$(OUTLINE)"))))')
MACRO_MODELS := $(shell python3 -c 'import json; print(" ".join(e["model"] for e in json.load(open("$(OUTLINE)"))["macro_set"].values()))')
# The fault runs of the outline checks hold a part's layout to another part's description (the L and the
# memory derivative to the rectangle's, the rectangle to the L's). The shape
# words (notch or box, strip, the sizing rule) pick the faults that the part's own outline can show.
OUTLINE_OTHER ?= outline/$(if $(filter $(DESIGN)_rect,$(PART)),$(DESIGN),$(DESIGN)_rect).json
# The fault runs of the checks that judge the macros hold a part's layout to another part's macro set:
# the L and the rectangle to the memory derivative's, the memory derivative to the L's.
MACRO_SET_OTHER ?= outline/$(if $(filter $(DESIGN)_ram64,$(PART)),$(DESIGN),$(DESIGN)_ram64).json
OUTLINE_SHAPE := $(shell python3 -c 'import json; o = json.load(open("$(OUTLINE)")); \
    print("notch" if o["notch"] else "box", "strip" if float(o["input_strip"]) > 0 else "", o["sizing"]["rule"])')
# a part on the grade's RTL is laid out from the grade's synthesized netlist, which the L's build folder
# holds, and another part's build folder takes a copy; a part with RTL of its own (the memory derivative)
# is synthesized in its own build folder
SYNTH_BUILD := $(if $(filter $(GRADE_DESIGN),$(PART_DESIGN)),build/$(DESIGN),$(BUILD))
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LANES ?= 64
PYTHON_EXE ?= python3
PARAMETERS = LANES=$(LANES)
# the functional clock's period in ps, which constraints/func.sdc reads: the first clock's in the part's
# design description (1111 ps for the 900 MHz grade and its derivatives, 1000 ps for the 1 GHz grade)
CLK_PERIOD_PS := $(shell python3 -c 'import json; print(round(1000 * json.load(open("$(PART_DESIGN)"))["clocks"][0]["period_ns"]))')
export CLK_PERIOD_PS
ifndef RTL_FILES
RTL_FILES := $(shell test -f $(PART_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(PART_DESIGN)"))["files"]))')
endif

include tools/tools.mk

# the 900 MHz grade's sign-off configuration and design description; signoff/$(DESIGN).toml holds the
# same layout to the 800 MHz part's limits, and another part has a configuration of its own name
SIGNOFF_CONFIG := $(if $(filter $(DESIGN),$(PART)),signoff/$(DESIGN)_900.toml,signoff/$(PART).toml)
# the part's whole sign-off run, which the reports of its figures read
PART_RUN = build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

.PHONY: all FORCE

all: place

# implementation: synthesis, floorplan, power grid, placement, clock tree, routing, ECO, fill, GDS

UNITS := sfe_pixel_in sfe_cost sfe_pyramid sfe_bank_store sfe_lane_array sfe_backtrack sfe_chain sfe_frame_ctrl
# register clock gates: one for each enable of at least GATE_MIN_BITS bits in these units (plan, Clock tree)
GATED_UNITS := u_bank_store u_pyramid u_backtrack u_chain u_lane_array
CLOCK_GATE := ICGx2_ASAP7_75t_R
GATE_MIN_BITS := 8
# the threshold-voltage flavours that synthesis maps to and the flow's repair may take: the part's
VT := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(OUTLINE)"))["vt"]))')
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS = $(foreach vt,$(VT),$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib))
MACRO_LIBS = $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACROS)))

# LAYOUT_OUTLINE names the part whose kit views a script reads; a fault run that holds the layout to
# another part's description sets OUTLINE alone
FLOW_ENV = DESIGN=$(DESIGN) OUTLINE=$(OUTLINE) LAYOUT_OUTLINE=$(OUTLINE) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(BUILD) \
    FLOW_THREADS=$(THREADS)
export OUTLINE
LOGS = $(BUILD)/logs

# A stage runs again when the content of its inputs or settings changes, not their dates: its stamp
# holds their hashes and is rewritten only when these change.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# OpenSTA warns, and goes on, where a constraint names nothing
check_names = ! grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|keeps nothing)' $(1)

.PHONY: synth floorplan pdn place cts route eco fill gds

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
fill: $(BUILD)/fill.odb
gds: $(BUILD)/$(DESIGN).gds

$(SYNTH_BUILD)/stamps/synth: $(RTL_FILES) tools/synth.tcl constraints/func.sdc FORCE
	$(call stamp,$(PARAMETERS) $(CLK_PERIOD_PS) $(VT) $(UNITS) $(MACROS) $(GATED_UNITS) $(CLOCK_GATE) $(GATE_MIN_BITS))

$(SYNTH_BUILD)/synth/$(DESIGN).v: $(SYNTH_BUILD)/stamps/synth
	@mkdir -p $(@D) $(SYNTH_BUILD)/logs
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_VT="$(VT)" SYNTH_MACROS="$(MACROS)" SYNTH_UNITS="$(UNITS)" SYNTH_PARAMETERS="$(PARAMETERS)" \
	SYNTH_SDC=constraints/func.sdc SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_GATED_UNITS="$(GATED_UNITS)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_GATE_MIN_BITS=$(GATE_MIN_BITS) \
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_BUILD)/logs/synth.log
	cat $(@D)/units.rpt

ifneq ($(BUILD),$(SYNTH_BUILD))
$(SYNTH_NETLIST): $(SYNTH_BUILD)/synth/$(DESIGN).v
	@mkdir -p $(@D) $(LOGS)
	cp $< $@
endif

# the abstract whose pins the description's pin plan starts from
PIN_REFERENCE := $(shell python3 -c 'import json; print(json.load(open("$(OUTLINE)"))["pins"]["reference"])')

$(BUILD)/stamps/floorplan: flow/setup.tcl flow/outline.tcl flow/floorplan.tcl constraints/func.sdc $(OUTLINE) \
    $(SYNTH_NETLIST) $(PIN_REFERENCE) FORCE
	$(call stamp)

$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan
	$(FLOW_ENV) NETLIST=$(SYNTH_NETLIST) OUTLINE=$(OUTLINE) PIN_REFERENCE=$(PIN_REFERENCE) $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log
	$(call check_names,$(LOGS)/floorplan.log)

$(BUILD)/stamps/pdn: flow/setup.tcl flow/pdn.tcl $(BUILD)/floorplan.odb FORCE
	$(call stamp)

$(BUILD)/pdn.odb: $(BUILD)/stamps/pdn
	$(FLOW_ENV) $(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log
	$(call check_names,$(LOGS)/pdn.log)

$(BUILD)/stamps/place: flow/setup.tcl flow/outline.tcl flow/place.tcl flow/input_buffers.tcl flow/boundary_gates.tcl \
    flow/spares.tcl $(OUTLINE) $(BUILD)/pdn.odb FORCE
	$(call stamp)

$(BUILD)/placed.odb $(BUILD)/placed.def $(BUILD)/placed.v $(BUILD)/scan.def &: $(BUILD)/stamps/place
	$(FLOW_ENV) OUTLINE=$(OUTLINE) $(PNR_RUN) flow/place.tcl 2>&1 | tee $(LOGS)/place.log
	$(call check_names,$(LOGS)/place.log)
	cat $(BUILD)/placed_timing.rpt

# the clock latency that the ECO stage trims to: release 1.3's for the L, whose figures the grade keeps,
# and the grade's own (release 2.0) for the derivative
LATENCY_VIEWS := $(if $(filter $(DESIGN),$(PART)),views/release-1.3,views/release-2.0)
LATENCY_MEAN := $(LATENCY_VIEWS)/insertion.tsv
# a part with other macros in its wrappers takes the reference's arrival at each of them
LATENCY_SRAM := $(if $(filter $(GRADE_DESIGN),$(PART_DESIGN)),$(LATENCY_VIEWS)/sram_clock.tsv,$(BUILD)/sram_clock_reference.tsv)

$(BUILD)/sram_clock_reference.tsv: $(LATENCY_VIEWS)/sram_clock.tsv flow/sram_reference.py flow/part.py $(OUTLINE)
	@mkdir -p $(@D)
	python3 flow/sram_reference.py $< $(OUTLINE) $@

$(BUILD)/stamps/cts: flow/setup.tcl flow/cts.tcl flow/boundary_gates.tcl constraints/func.sdc $(BUILD)/placed.odb FORCE
	$(call stamp)

$(BUILD)/cts.odb: $(BUILD)/stamps/cts
	$(FLOW_ENV) $(PNR_RUN) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log
	$(call check_names,$(LOGS)/cts.log)
	cat $(BUILD)/cts_clock.rpt

$(BUILD)/stamps/route: flow/setup.tcl flow/route.tcl flow/boundary_gates.tcl constraints/func.sdc $(BUILD)/cts.odb FORCE
	$(call stamp)

$(BUILD)/route.odb: $(BUILD)/stamps/route
	rm -f $(BUILD)/congestion*.rpt
	$(FLOW_ENV) $(PNR_RUN) flow/route.tcl 2>&1 | tee $(LOGS)/route.log
	$(call check_names,$(LOGS)/route.log)
	head -2 $(BUILD)/route_timing.rpt

# the repair on extracted wires is a stage of its own on the routed design, so that later ECOs
# start from its checkpoint
$(BUILD)/stamps/eco: flow/setup.tcl flow/eco.tcl flow/latency.tcl flow/boundary_gates.tcl $(ECO_REPAIR_HOOK) \
    constraints/func.sdc $(LATENCY_MEAN) $(LATENCY_SRAM) $(BUILD)/route.odb FORCE
	$(call stamp)

$(BUILD)/eco.odb: $(BUILD)/stamps/eco
	rm -f $(BUILD)/eco_drc.rpt
	$(FLOW_ENV) ECO_REPAIR=$(ECO_REPAIR_HOOK) LATENCY_MEAN=$(LATENCY_MEAN) LATENCY_SRAM=$(LATENCY_SRAM) \
	    $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log
	$(call check_names,$(LOGS)/eco.log)
	head -2 $(BUILD)/eco.rpt

$(BUILD)/stamps/fill: flow/setup.tcl flow/fill.tcl $(BUILD)/eco.odb FORCE
	$(call stamp)

$(BUILD)/fill.odb: $(BUILD)/stamps/fill
	$(FLOW_ENV) $(PNR_RUN) flow/fill.tcl 2>&1 | tee $(LOGS)/fill.log

$(BUILD)/stamps/gds: flow/gds.py $(BUILD)/fill.odb FORCE
	$(call stamp)

# the GDS merge is KLayout's, on the DEF
$(BUILD)/$(DESIGN).gds: $(BUILD)/stamps/gds
	$(FLOW_ENV) $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(LOGS)/gds.log

# checks of the placed design, run in CI after the flow

.PHONY: flow-checks equivalence equivalence-test early check-floorplan check-floorplan-test check-floorplan-macro-set-test

flow-checks: place check-floorplan check-floorplan-test check-floorplan-macro-set-test equivalence equivalence-test early

# equivalence of the placed netlist with the RTL, scan held off; the checker refuses paths
# through the build link, so it runs in the real folder
EQUIV_DIR = $(realpath build)/$(PART)/equivalence
EQUIV_LIBS = $(CELL_LIBS) $(MACRO_LIBS)

define equivalence_inputs
rm -rf $(1) && mkdir -p $(1)/in
$(EQUIV_REFERENCE) -o $(1)/in/reference.v $(RTL_FILES) 2>&1 | tee $(2)
$(EQUIV_NETLIST) $(BUILD)/placed.v $(1)/in/netlist.v scan_out
cp -r $(SYNTH_BUILD)/synth/stages $(1)/in/stages
sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|g' \
    -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,]|]|" $(EQUIV_JOB) > $(1)/job.yaml
endef

equivalence: $(BUILD)/placed.v
	$(call equivalence_inputs,$(EQUIV_DIR),$(LOGS)/equivalence.log)
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml 2>&1 | tee -a $(CURDIR)/$(LOGS)/equivalence.log

# The checker must prove a difference once the buffer in front of cfg_out_data[3] is an inverter.
equivalence-test: $(BUILD)/placed.v
	$(call equivalence_inputs,$(EQUIV_DIR)_fault,$(LOGS)/equivalence_fault.log)
	awk '{ if (index($$0, ".Y(cfg_out_data[3]));") && previous ~ /^ BUFx/) sub(/^ BUFx[^_]*_/, " INVx2_", previous); \
	    if (NR > 1) print previous; previous = $$0 } END { print previous }' \
	    $(EQUIV_DIR)_fault/in/netlist.v > $(EQUIV_DIR)_fault/in/faulty.v
	test "$$(diff $(EQUIV_DIR)_fault/in/netlist.v $(EQUIV_DIR)_fault/in/faulty.v | grep -c '^>')" -eq 1
	mv $(EQUIV_DIR)_fault/in/faulty.v $(EQUIV_DIR)_fault/in/netlist.v
	status=0; ( cd $(EQUIV_DIR)_fault && $(EQUIV_RUN) job.yaml > run.log 2>&1 ) || status=$$?; \
	test $$status -eq $(EQUIV_DIFFERENT) && $(EQUIV_SUMMARY) $(EQUIV_DIR)_fault/report.json

# the sign-off command takes every core unless it is given a count
early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/placed.def

CHECK_SCAN_DEF ?= $(BUILD)/scan.def
CHECK_PLACED_DEF ?= $(BUILD)/placed.def
CHECK_FLOORPLAN = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl
# The check on a placed DEF, under the part's description or the one given second. The description
# follows FLOW_ENV, which sets the part's own.
check_floorplan_on = $(FLOW_ENV) OUTLINE=$(or $(2),$(OUTLINE)) CHECK_SCAN_DEF=$(CHECK_SCAN_DEF) CHECK_PLACED_DEF=$(1) \
    $(CHECK_FLOORPLAN)
# the last macro of the second bank wrapper (u_bank1's u_ram, or u_ram_high in the memory derivative),
# which stands R0 in every arrangement
TURNED_BANK := $(shell python3 -c 'import json; bank = json.load(open("$(OUTLINE)"))["macro_set"]["bank"]; \
    print(bank["wrappers"][1] + "[.\\/]" + bank["instances"][-1])')

check-floorplan: $(CHECK_PLACED_DEF) $(CHECK_SCAN_DEF)
	$(call check_floorplan_on,$(CHECK_PLACED_DEF))

# The check must refuse a placement with a bank turned the wrong way and a flop moved (into the notch,
# where there is one), and the placement under the other part's description. With a notch, it must refuse
# notch blockages that start one site (54 database units) further west; without one, an M1 blockage in
# the north-east corner; with an input strip, the first input buffer moved into the core.
check-floorplan-test: $(CHECK_PLACED_DEF) $(CHECK_SCAN_DEF)
	sed -E -e '/$(TURNED_BANK) / s/ N ;/ FN ;/' \
	    -e '0,/SDFHx[0-9]_ASAP7_75t_[A-Z]+ \+ PLACED/ s/(SDFHx[0-9]_ASAP7_75t_[A-Z]+ \+ PLACED) \( [0-9]+ [0-9]+ \)/\1 ( 200000 130000 )/' \
	    $(CHECK_PLACED_DEF) > $(BUILD)/damaged.def
	! $(call check_floorplan_on,$(BUILD)/damaged.def) > $(BUILD)/damaged.log 2>&1
	grep '^FAIL .*$(TURNED_BANK) is MY, not R0' $(BUILD)/damaged.log
ifneq ($(filter notch,$(OUTLINE_SHAPE)),)
	awk '/^ *- LAYER M[1-9] RECT/ { $$6 -= 54 } { print }' $(CHECK_PLACED_DEF) > $(BUILD)/notch_moved.def
	! $(call check_floorplan_on,$(BUILD)/notch_moved.def) \
	    > $(BUILD)/notch_moved.log 2>&1
	grep '^FAIL outline of .*: notch' $(BUILD)/notch_moved.log
else
	awk '/^DIEAREA/ { x = $$7; y = $$8 } \
	    /^BLOCKAGES [0-9]+ ;/ { $$2 += 1; print; printf "    - LAYER M1 RECT ( %d %d ) ( %d %d ) ;\n", x - 20000, y - 20000, x, y; next } \
	    { print }' $(CHECK_PLACED_DEF) > $(BUILD)/corner_blocked.def
	! $(call check_floorplan_on,$(BUILD)/corner_blocked.def) \
	    > $(BUILD)/corner_blocked.log 2>&1
	grep '^FAIL outline of .*: M1 blockage .* but the part has no notch' $(BUILD)/corner_blocked.log
endif
ifneq ($(filter strip,$(OUTLINE_SHAPE)),)
	sed -E '0,/^    - input[0-9]+ BUF/ s/^(    - input[0-9]+ BUF[^ ]+ .*\+ (FIXED|PLACED)) \( [0-9]+ [0-9]+ \)/\1 ( 100008 70200 )/' \
	    $(CHECK_PLACED_DEF) > $(BUILD)/buffer_moved.def
	! cmp -s $(CHECK_PLACED_DEF) $(BUILD)/buffer_moved.def
	! $(call check_floorplan_on,$(BUILD)/buffer_moved.def) \
	    > $(BUILD)/buffer_moved.log 2>&1
	grep '^FAIL input .* from its pin, more than' $(BUILD)/buffer_moved.log
endif
	! $(call check_floorplan_on,$(CHECK_PLACED_DEF),$(OUTLINE_OTHER)) \
	    > $(BUILD)/other_outline.log 2>&1
	grep '^FAIL outline of .*: die ' $(BUILD)/other_outline.log

# Gates on the ports' paths that take one signal twice, in the placed DEF or the one named; the fault
# run copies a gate on an input's path and moves an input of a gate that it drives onto the copy, and
# must see the driven gate refused.
BOUNDARY_DEF ?= $(BUILD)/placed.def
BOUNDARY_CHECK = CHECK_DEF=$(BOUNDARY_DEF) $(CHECK_ENV) FLOW_THREADS=$(THREADS) openroad -threads $(THREADS) -no_splash -exit \
    scripts/check_boundary_gates.tcl

.PHONY: check-boundary-gates check-boundary-gates-test

check-boundary-gates: $(BOUNDARY_DEF)
	$(BOUNDARY_CHECK)

check-boundary-gates-test: $(BOUNDARY_DEF)
	! BOUNDARY_FAULT=copy $(BOUNDARY_CHECK) > $(BUILD)/boundary_fault.log 2>&1
	gate="$$(sed -n 's/^fault: .*; \([^ ]*\)\/[^ ]* moved onto the copy$$/\1/p' $(BUILD)/boundary_fault.log)"; \
	    test -n "$$gate" && grep -F "  gate $$gate " $(BUILD)/boundary_fault.log

# the placement under another part's macro set, whose banks it does not hold
check-floorplan-macro-set-test: $(CHECK_PLACED_DEF) $(CHECK_SCAN_DEF)
	! $(call check_floorplan_on,$(CHECK_PLACED_DEF),$(MACRO_SET_OTHER)) \
	    > $(BUILD)/other_macro_set.log 2>&1
	grep '^FAIL expected one .* as .*, found 0' $(BUILD)/other_macro_set.log
	grep "^FAIL macro .* is not in the part's macro set" $(BUILD)/other_macro_set.log

# layout pictures for run records

%.png: %.def
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl

# The overflowed gcell edges of the routing stage's two global routes, over the macros and the notch.
# The router writes a report only for a route that ends with overflow, so a layout that routed without
# any is drawn with CONGESTION_REPORTS empty.
CONGESTION_REPORTS ?= $(BUILD)/congestion_placed.rpt $(BUILD)/congestion.rpt
CONGESTION_TEST := $(BUILD)/congestion_test
CONGESTION_ENTRY := violation type: %s congestion\n\tsrcs: net:a net:b\n\tcomment: capacity:8 usage:9 congestion:1\n\tbbox = (%s) - (%s) on Layer -\n

.PHONY: congestion-map congestion-map-test

congestion-map: $(BUILD)/route.odb
	python3 flow/congestion_map.py --outline $(OUTLINE) $(BUILD)/route.def $(BUILD)/congestion.png $(CONGESTION_REPORTS)

# A report of two violations is drawn; then a report that is missing, the same report with one box
# line cut short, and the layout under another part's macro set are refused.
congestion-map-test: $(BUILD)/route.odb
	@mkdir -p $(CONGESTION_TEST)
	printf '$(CONGESTION_ENTRY)' Horizontal '20.0000, 20.0000' '20.5700, 20.5700' Vertical '40.0000, 40.0000' '40.5700, 40.5700' \
	    > $(CONGESTION_TEST)/overflow.rpt
	python3 flow/congestion_map.py --outline $(OUTLINE) $(BUILD)/route.def $(CONGESTION_TEST)/overflow.png \
	    $(CONGESTION_TEST)/overflow.rpt > $(CONGESTION_TEST)/overflow.log
	grep '^congestion_map: 2 overflowed gcell edges drawn' $(CONGESTION_TEST)/overflow.log
	rm -f $(CONGESTION_TEST)/missing.rpt
	! python3 flow/congestion_map.py --outline $(OUTLINE) $(BUILD)/route.def $(CONGESTION_TEST)/missing.png \
	    $(CONGESTION_TEST)/overflow.rpt $(CONGESTION_TEST)/missing.rpt > $(CONGESTION_TEST)/missing.log
	grep '^FAIL congestion_map: cannot read .*/missing.rpt' $(CONGESTION_TEST)/missing.log
	sed '8s/ - (.*) on Layer/ on Layer/' $(CONGESTION_TEST)/overflow.rpt > $(CONGESTION_TEST)/unread.rpt
	! cmp -s $(CONGESTION_TEST)/overflow.rpt $(CONGESTION_TEST)/unread.rpt
	! python3 flow/congestion_map.py --outline $(OUTLINE) $(BUILD)/route.def $(CONGESTION_TEST)/unread.png \
	    $(CONGESTION_TEST)/unread.rpt > $(CONGESTION_TEST)/unread.log
	grep '^FAIL congestion_map: .*/unread.rpt line 8 is not read' $(CONGESTION_TEST)/unread.log
	! python3 flow/congestion_map.py --outline $(MACRO_SET_OTHER) $(BUILD)/route.def $(CONGESTION_TEST)/other.png \
	    > $(CONGESTION_TEST)/other.log
	grep '^FAIL congestion_map: macro .* is not in the macro set of ' $(CONGESTION_TEST)/other.log

# A placement's cells coloured by unit, with the overflowed gcell edges of any global-route reports, as
# drawn for the run records (runs/place-*.png). The macros are those of the part's macro set.
UNIT_MAP_DEF ?= $(BUILD)/placed.def
UNIT_MAP_PNG ?= $(BUILD)/units.png
UNIT_MAP_REPORTS ?=
UNIT_MAP_TEST := $(BUILD)/unit_map_test

.PHONY: unit-map unit-map-test

unit-map: $(UNIT_MAP_DEF)
	python3 flow/unit_map.py --outline $(OUTLINE) $(UNIT_MAP_DEF) $(UNIT_MAP_PNG) $(UNIT_MAP_REPORTS)

# the placement under another part's macro set, whose macros it does not hold
unit-map-test: $(UNIT_MAP_DEF)
	@mkdir -p $(UNIT_MAP_TEST)
	! python3 flow/unit_map.py --outline $(MACRO_SET_OTHER) $(UNIT_MAP_DEF) $(UNIT_MAP_TEST)/other.png \
	    > $(UNIT_MAP_TEST)/other.log
	grep '^FAIL unit_map: expected one .* found 0' $(UNIT_MAP_TEST)/other.log

FORCE:

include test.mk
include formal/formal.mk
include signoff.mk
include release.mk
include rect.mk
include ram64.mk
include tests/faults/faults.mk
include tests/faults/fold_equivalence.mk
include tests/survivors/survivors.mk
include tests/ram64/ram64.mk
include tests/resets/resets.mk
include g1000.mk
include timing.mk
