# survivors of the further mutant draws
SURVIVORS_OUT ?= build/survivors
SURVIVORS_DESIGN ?= design_900.json
SURVIVORS_THREADS ?= 4
PYTHON ?= python3
VERILATOR ?= verilator
SBY ?= sby

survivors_design = $(shell $(PYTHON) -c "import json; d = json.load(open('$(SURVIVORS_DESIGN)')); print($(1))")

SURVIVORS_RTL := $(call survivors_design,' '.join(d['files']))
SURVIVORS_LOCKED_BENCH := $(call survivors_design,' '.join(d['bench']['files']))
SURVIVORS_PERIOD := $(call survivors_design,d['clocks'][0]['period_ns'])

include tests/survivors/mutants.mk

SURVIVORS_MODELS := rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_64x64.sv tb/sfe_icg_model.sv
SURVIVORS_BENCH := tb/sfe_source.sv tb/sfe_blender.sv tb/sfe_chain_host.sv tb/sfe_chain_check.sv tb/sfe_stream_check.sv \
    tests/survivors/sfe_survivors_tb.sv
SURVIVORS_CASES := tests/survivors/cases

# The C++ is compiled without optimisation, which takes about 10 s for this bench against 100 s at the
# default, and no run lasts more than a few seconds either way.
SURVIVORS_FLAGS := --binary --timing -j $(SURVIVORS_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# runs of the survivors' bench, each with its plusargs
SURVIVOR_RUNS := penalties minimum frames queue flush
SURVIVOR_ARGS_queue := +seed=1

# a survivor answered by a run: the run that must fail on it, and the start of its first error
SURVIVOR_FAULTS := lane60_penalty_bit9 lane45_distance_bit1 lane1_offset_bit2 lane48_distance_bit2 first_value3_bit7 \
    first_value11_bit4 frames_bit4 queue_valid_once queue_address_bit1 lines_flush_early
FAULT_RUN_lane60_penalty_bit9 := penalties
FAULT_TEXT_lane60_penalty_bit9 := penalties frame 1 word
FAULT_RUN_lane45_distance_bit1 := penalties
FAULT_TEXT_lane45_distance_bit1 := penalties frame 3 word
FAULT_RUN_lane1_offset_bit2 := penalties
FAULT_TEXT_lane1_offset_bit2 := penalties frame 5 word
FAULT_RUN_lane48_distance_bit2 := penalties
FAULT_TEXT_lane48_distance_bit2 := penalties frame 7 word
FAULT_RUN_first_value3_bit7 := minimum
FAULT_TEXT_first_value3_bit7 := minimum frame 0 word
FAULT_RUN_first_value11_bit4 := minimum
FAULT_TEXT_first_value11_bit4 := minimum frame 1 word
FAULT_RUN_frames_bit4 := frames
FAULT_TEXT_frames_bit4 := FRAMES 00000002 after 18 frames
FAULT_RUN_queue_valid_once := queue
FAULT_TEXT_queue_valid_once := queue frame 0 word
FAULT_RUN_queue_address_bit1 := queue
FAULT_TEXT_queue_address_bit1 := queue frame 0 word
FAULT_RUN_lines_flush_early := flush
FAULT_TEXT_lines_flush_early := flush frame 0 word

# a survivor that a run of the locked bench already shows
SURVIVOR_LOCKED_FAULTS := pad_cost frame_last_held
FAULT_RUN_pad_cost := framing
FAULT_TEXT_pad_cost := pad_cost frame 0 word
FAULT_RUN_frame_last_held := workload
FAULT_TEXT_frame_last_held := watchdog: test workload

# proofs, as harness:mutant; each harness names its .sby file in tests/survivors/formal
SURVIVOR_PROOFS := lane_launch:lane_fetch_launch lane_launch:lane_coarse_launch backtrack:trace_init_space \
    frame_last:frame_last_corridor frame_last:frame_last_row lane_idle:lane_idle line_idle:line_idle line_read:line_read \
    pyramid:h2_row_free pyramid:lines_reset_lost pyramid:h2_row_inverted pyramid:v2_out_step2 pyramid:v2_out_inverted
# mutants that change an output, one for each harness: each proof must end in a counterexample
SURVIVOR_PROOF_FAULTS := lane_launch:lane_fetch_set backtrack:sequence_base frame_last:row_last_stuck \
    lane_idle:lane_reset_off line_idle:line_write_free line_read:line_read_late pyramid:line0_write_low \
    pyramid:lines_reset_kept
# the schedule's harness sees a wrong level-2 word only through induction, since a level-2 word lies deeper
# than a bounded check reaches: that proof must end undecided
SURVIVOR_PROOF_UNDECIDED := pyramid:v2_out_next
# the lane harness's assumptions still let a level-0 row be updated
SURVIVOR_COVERS := lane_idle:lane_reach

SURVIVORS_PROOF_SOURCES := tests/survivors/prove.py formal/mutate.py $(wildcard tests/survivors/formal/*) \
    $(wildcard formal/*.sv) $(SURVIVORS_RTL)

# runs of the locked bench in which the probe checks the proofs' assumptions at the block's own signals
SURVIVOR_PROBE_RUNS := workload handshake restart framing resets ingest_resets early
SURVIVOR_PROBE_ARGS_handshake := +seed=1
# a pyramid whose store_done also follows its level-2 words, which breaks the assumption of frame_last_row
SURVIVOR_PROBE_FAULT_FILE := rtl/sfe_pyramid.sv
SURVIVOR_PROBE_FAULT_EDIT := s/      store_done <= write_done;/      store_done <= write_done | l2_valid;/

.PHONY: test-survivors survivors-test survivors-runs survivors-proofs survivors-probe survivors-fault-runs \
    survivors-proof-faults survivors-probe-fault survivors-locked

test-survivors: survivors-runs survivors-probe survivors-proofs

survivors-test: survivors-fault-runs survivors-probe-fault survivors-proof-faults

# builds: the survivors' bench on the RTL and on each mutant, and the locked bench on a mutant
$(SURVIVORS_OUT)/rtl/sim: $(SURVIVORS_MODELS) $(SURVIVORS_RTL) $(SURVIVORS_BENCH) $(SURVIVORS_DESIGN)
	@mkdir -p $(@D)
	$(VERILATOR) $(SURVIVORS_FLAGS) --top-module sfe_survivors_tb -Mdir $(@D) $(SURVIVORS_MODELS) $(SURVIVORS_RTL) \
	    $(SURVIVORS_BENCH) -o sim > $(@D).build.log 2>&1 || (tail -20 $(@D).build.log; false)

# the edit must change exactly one line of its file
define survivors_mutant_copy
	@mkdir -p $(@D)
	sed -e "$(MUTANT_EDIT_$*)" $(MUTANT_FILE_$*) > $(@D)/$(notdir $(MUTANT_FILE_$*))
	@test "$$(diff $(MUTANT_FILE_$*) $(@D)/$(notdir $(MUTANT_FILE_$*)) | grep -c '^[<>]')" = 2 \
	    || { echo "mutant $*: the edit does not change exactly one line of $(MUTANT_FILE_$*)"; false; }
endef

survivors_mutant_files = $(patsubst $(MUTANT_FILE_$(1)),$(2)/$(notdir $(MUTANT_FILE_$(1))),$(SURVIVORS_RTL))

$(SURVIVORS_OUT)/mutant/%/sim: $(SURVIVORS_MODELS) $(SURVIVORS_RTL) $(SURVIVORS_BENCH) tests/survivors/mutants.mk
	$(survivors_mutant_copy)
	$(VERILATOR) $(SURVIVORS_FLAGS) --top-module sfe_survivors_tb -Mdir $(@D) $(SURVIVORS_MODELS) \
	    $(call survivors_mutant_files,$*,$(@D)) $(SURVIVORS_BENCH) -o sim > $(@D).build.log 2>&1 \
	    || (tail -20 $(@D).build.log; false)

$(SURVIVORS_OUT)/locked/%/sim: $(SURVIVORS_MODELS) $(SURVIVORS_RTL) $(SURVIVORS_LOCKED_BENCH) tests/survivors/mutants.mk
	$(survivors_mutant_copy)
	$(VERILATOR) $(SURVIVORS_FLAGS) --top-module ningaui_sfe_tb -Mdir $(@D) $(SURVIVORS_MODELS) \
	    $(call survivors_mutant_files,$*,$(@D)) $(SURVIVORS_LOCKED_BENCH) -o sim > $(@D).build.log 2>&1 \
	    || (tail -20 $(@D).build.log; false)

# a run passes on its last BENCH line with no simulator error
survivors_passed = [ "$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1)" = "BENCH PASS" ] && ! grep -q '%Error' $(1)

define survivors_run
log=$(SURVIVORS_OUT)/rtl/$(1).log; start=$$(date +%s); \
$(SURVIVORS_OUT)/rtl/sim +test=$(1) $(SURVIVOR_ARGS_$(1)) +cases=$(SURVIVORS_CASES) +period_ns=$(SURVIVORS_PERIOD) > $$log 2>&1 || true; \
if $(call survivors_passed,$$log); then \
    echo "PASS survivors $(1): $$(grep -E '^test ' $$log) ($$(( $$(date +%s) - start )) s)"; \
else \
    echo "FAIL survivors $(1) (see $$log)"; failed=1; \
fi;
endef

survivors-runs: $(SURVIVORS_OUT)/rtl/sim
	@failed=0; $(foreach run,$(SURVIVOR_RUNS),$(call survivors_run,$(run))) exit $$failed

# each mutant must fail its run, with the error that the run was written to give
define survivors_fault
log=$(SURVIVORS_OUT)/$(2)/$(1).log; \
$(SURVIVORS_OUT)/$(2)/$(1)/sim +test=$(FAULT_RUN_$(1)) $(SURVIVOR_ARGS_$(FAULT_RUN_$(1))) $(3) \
    +period_ns=$(SURVIVORS_PERIOD) > $$log 2>&1 || true; \
if ! $(call survivors_passed,$$log) && grep -q '^ERROR.*$(FAULT_TEXT_$(1))' $$log; then \
    echo "PASS survivors-test $(1) fails $(FAULT_RUN_$(1)): $$(grep -m 1 '^ERROR' $$log | cut -c 1-120)"; \
else \
    echo "FAIL survivors-test $(1) was not caught by $(FAULT_RUN_$(1)) (see $$log)"; failed=1; \
fi;
endef

survivors-fault-runs: $(SURVIVOR_FAULTS:%=$(SURVIVORS_OUT)/mutant/%/sim) \
    $(SURVIVOR_LOCKED_FAULTS:%=$(SURVIVORS_OUT)/locked/%/sim)
	@failed=0; \
	$(foreach mutant,$(SURVIVOR_FAULTS),$(call survivors_fault,$(mutant),mutant,+cases=$(SURVIVORS_CASES))) \
	$(foreach mutant,$(SURVIVOR_LOCKED_FAULTS),$(call survivors_fault,$(mutant),locked,)) \
	exit $$failed

# the probe: the locked bench whole, with the checks of tests/survivors/sfe_survivors_probe.sv beside it
SURVIVORS_PROBE_SOURCES := $(SURVIVORS_MODELS) $(SURVIVORS_RTL) $(SURVIVORS_LOCKED_BENCH) tests/survivors/sfe_survivors_probe.sv

$(SURVIVORS_OUT)/probe/sim: $(SURVIVORS_PROBE_SOURCES) $(SURVIVORS_DESIGN)
	@mkdir -p $(@D)
	$(VERILATOR) $(SURVIVORS_FLAGS) --top-module sfe_survivors_probe -Mdir $(@D) $(SURVIVORS_PROBE_SOURCES) -o sim \
	    > $(@D).build.log 2>&1 || (tail -20 $(@D).build.log; false)

$(SURVIVORS_OUT)/probe-fault/sim: $(SURVIVORS_PROBE_SOURCES)
	@mkdir -p $(@D)
	sed -e '$(SURVIVOR_PROBE_FAULT_EDIT)' $(SURVIVOR_PROBE_FAULT_FILE) > $(@D)/$(notdir $(SURVIVOR_PROBE_FAULT_FILE))
	! cmp -s $(SURVIVOR_PROBE_FAULT_FILE) $(@D)/$(notdir $(SURVIVOR_PROBE_FAULT_FILE))
	$(VERILATOR) $(SURVIVORS_FLAGS) --top-module sfe_survivors_probe -Mdir $(@D) \
	    $(patsubst $(SURVIVOR_PROBE_FAULT_FILE),$(@D)/$(notdir $(SURVIVOR_PROBE_FAULT_FILE)),$(SURVIVORS_PROBE_SOURCES)) -o sim \
	    > $(@D).build.log 2>&1 || (tail -20 $(@D).build.log; false)

define survivors_probe_run
log=$(SURVIVORS_OUT)/probe/$(1).log; \
$(SURVIVORS_OUT)/probe/sim +test=$(1) $(SURVIVOR_PROBE_ARGS_$(1)) +period_ns=$(SURVIVORS_PERIOD) > $$log 2>&1 || true; \
if $(call survivors_passed,$$log) && grep -q '^probe: .* 0 failures$$' $$log; then \
    echo "PASS survivors-probe $(1): $$(grep '^probe: ' $$log)"; \
else \
    echo "FAIL survivors-probe $(1) (see $$log)"; failed=1; \
fi;
endef

survivors-probe: $(SURVIVORS_OUT)/probe/sim
	@failed=0; $(foreach run,$(SURVIVOR_PROBE_RUNS),$(call survivors_probe_run,$(run))) exit $$failed

# the probe must report the broken assumption
survivors-probe-fault: $(SURVIVORS_OUT)/probe-fault/sim
	@log=$(SURVIVORS_OUT)/probe-fault.log; \
	$< +test=workload +period_ns=$(SURVIVORS_PERIOD) > $$log 2>&1 || true; \
	if grep -q '^ERROR probe .*store_done in phase 3' $$log && ! grep -q '^probe: .* 0 failures$$' $$log; then \
	    echo "PASS survivors-test probe fault: $$(grep -m 1 '^ERROR probe' $$log)"; \
	else \
	    echo "FAIL survivors-test the probe did not report the early store_done (see $$log)"; exit 1; \
	fi

# every mutant of mutants.mk against every run of the locked bench, as a list of the runs that fail; this
# takes about 40 minutes and is no step of make test
SURVIVORS_LOCKED_RUNS = $(call survivors_design,' '.join(a.replace(' ', ',') for a in d['bench']['plusargs']))

survivors-locked: $(SURVIVOR_MUTANTS:%=$(SURVIVORS_OUT)/locked/%/sim)
	@for mutant in $(SURVIVOR_MUTANTS); do \
	    caught=; \
	    for run in $(SURVIVORS_LOCKED_RUNS); do \
	        log=$(SURVIVORS_OUT)/locked/$$mutant/$$(echo $$run | tr -d + | tr ,= --).log; \
	        timeout 300 $(SURVIVORS_OUT)/locked/$$mutant/sim $$(echo $$run | tr , ' ') +period_ns=$(SURVIVORS_PERIOD) \
	            > $$log 2>&1 || true; \
	        $(call survivors_passed,$$log) || caught="$$caught $$(echo $$run | tr -d +)"; \
	    done; \
	    echo "$$mutant:$${caught:- survives every locked run}"; \
	done

# a proof's mutant copy is written from the RTL in every run
define survivors_proof
	@failed=0; for proof in $(1); do \
	    harness=$${proof%%:*}; mutant=$${proof#*:}; start=$$(date +%s); \
	    $(PYTHON) tests/survivors/prove.py $$mutant $(SURVIVORS_OUT)/formal/$$mutant || exit 1; \
	    (cd tests/survivors/formal && $(SBY) -f -d ../../../$(SURVIVORS_OUT)/formal/$$mutant/sby $$harness.sby $$mutant) \
	        > $(SURVIVORS_OUT)/formal/$$mutant.log 2>&1 || true; \
	    status=$$(grep -o 'DONE ([A-Z]*' $(SURVIVORS_OUT)/formal/$$mutant.log | tail -1 | cut -c7- || true); \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ "$$status" = "$(2)" ]; then \
	        echo "PASS $(3) $$mutant: $(4) in $$seconds s"; \
	    else \
	        echo "FAIL $(3) $$mutant: $${status:-no result} in $$seconds s, $(2) expected (see $(SURVIVORS_OUT)/formal/$$mutant.log)"; \
	        failed=1; \
	    fi; \
	done; exit $$failed
endef

survivors-proofs: $(SURVIVORS_PROOF_SOURCES)
	@mkdir -p $(SURVIVORS_OUT)/formal
	$(call survivors_proof,$(SURVIVOR_PROOFS),PASS,survivors,proved equivalent)

survivors-proof-faults: $(SURVIVORS_PROOF_SOURCES)
	@mkdir -p $(SURVIVORS_OUT)/formal
	$(call survivors_proof,$(SURVIVOR_PROOF_FAULTS),FAIL,survivors-test,counterexample found)
	$(call survivors_proof,$(SURVIVOR_PROOF_UNDECIDED),UNKNOWN,survivors-test,induction counterexample found)
	$(call survivors_proof,$(SURVIVOR_COVERS),PASS,survivors-test,cover reached)
