# the README's test command: the function checks, the project's own tests, the survivor tests and
# proofs, the flow through placement with its checks for every part, and the memory derivative rebuilt
# to its release's filled DEF; each step is a make target, and a failed step does not stop the rest
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# The lanes run side by side and the steps of a lane in order. Steps that write into one folder, or
# read what another writes, share a lane. Every thread setting of a lane's steps gets the lane's count,
# and the counts add up to at most the machine's 15 cores.
TEST_CORES := 15
TEST_LANES := proofs benches survivors function layout grade

# each proof runs its base case and its induction at once
TEST_LANE_proofs := survivors-proofs survivors-proof-faults
TEST_THREADS_proofs := 2

# a bench build spends most of its time in one thread before the compiler runs
TEST_LANE_benches := test-lanes test-chain4 test-units units-test test-collisions collisions-test test-gates gates-test \
    test-resets resets-test
TEST_THREADS_benches := 2

TEST_LANE_survivors := test-model test-xprop survivors-runs survivors-probe survivors-fault-runs survivors-probe-fault \
    prove-mutants prove-mutants-test ram64-wrapper-equivalence ram64-wrapper-equivalence-test
TEST_THREADS_survivors := 2

# the function checks take the cores that the other lanes leave
TEST_LANE_function := test-function
TEST_THREADS_function := 4

# the rectangle is laid out from the L's synthesized netlist, so its steps follow the L's; the memory
# derivative is synthesized from its own sources
TEST_LANE_layout := place check-floorplan check-floorplan-test check-boundary-gates check-boundary-gates-test \
    equivalence early rect-place rect-check-floorplan rect-check-floorplan-test rect-equivalence rect-early \
    compare-abstract-test compare-liberty-test compare-liberty-strict-test check-floorplan-macro-set-test \
    ram64-place ram64-check-floorplan ram64-check-floorplan-test ram64-check-floorplan-macro-set-test \
    ram64-check-boundary-gates ram64-equivalence ram64-equivalence-test ram64-early ram64-digest ram64-digest-test
TEST_THREADS_layout := 3

# the 1 GHz grade is synthesized from its own description into its own build folder
TEST_LANE_grade := g1000-place g1000-check-floorplan g1000-check-floorplan-test g1000-check-boundary-gates g1000-equivalence \
    g1000-early
TEST_THREADS_grade := 2

TEST_THREAD_SETTINGS := THREADS BENCH_THREADS SURVIVORS_THREADS FOURSTATE_THREADS
TEST_THREADS := $(shell echo $$(( $(foreach lane,$(TEST_LANES),$(TEST_THREADS_$(lane)) +) 0 )))

.PHONY: test test-model test-function test-lanes test-chain4 test-units units-test test-collisions collisions-test test-xprop \
    test-gates gates-test

test:
	@test $(TEST_THREADS) -le $(TEST_CORES) || { echo "FAIL test: the lanes take $(TEST_THREADS) threads, over $(TEST_CORES)"; exit 1; }
	@scripts/run_tests.sh $(foreach lane,$(TEST_LANES),--lane $(lane) \
	    '$(foreach setting,$(TEST_THREAD_SETTINGS),$(setting)=$(TEST_THREADS_$(lane))) $(TEST_LANE_$(lane))')

# the benches run at the grade's period, as sign-off's bench runs take it from the grade's design
# description; tb/bench.mk's own default is the 800 MHz part's
GRADE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(GRADE_DESIGN)"))["clocks"][0]["period_ns"])')
GRADE_BENCH = $(MAKE) -f tb/bench.mk BENCH_PERIOD=$(GRADE_PERIOD)

test-model:
	python3 model/test_model.py

test-function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out build/signoff/function

test-lanes:
	$(GRADE_BENCH) lanes

test-chain4:
	$(GRADE_BENCH) chain4

test-units:
	$(GRADE_BENCH) units

units-test:
	$(GRADE_BENCH) units-test

test-collisions:
	$(GRADE_BENCH) collisions

collisions-test:
	$(GRADE_BENCH) collisions-test

test-xprop:
	$(MAKE) -f tools/fourstate.mk xprop xprop-random

# SRAM clock gates: every clock pin of the part's macro set against its port's enable at every edge, over
# the bench runs that use the SRAMs; the locked bench is reused whole under a probe top that
# tests/gates/gates_tb.py writes from the part's macro set and RTL. The L's runs go in build/tb/gates,
# another part's in its own build folder (make ram64-test-gates), at its design description's period.

GATES_OUT := $(if $(filter $(DESIGN),$(PART)),build/tb/gates,$(BUILD)/tb/gates)
BENCH_THREADS ?= 4
GATES_RUNS := workload resets ingest_resets restart
GATES_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(PART_DESIGN)"))["clocks"][0]["period_ns"])')
GATES_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PART_DESIGN)"))["bench"]["files"]))')
GATES_TB := $(GATES_OUT)/sfe_gates_tb.sv
GATES_SOURCES := $(MACRO_MODELS) tb/sfe_icg_model.sv $(RTL_FILES) \
    $(GATES_BENCH) tests/gates/sfe_gate_probe.sv $(GATES_TB)
GATES_FLAGS := --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -Wno-INITIALDLY -Wno-ZERODLY --top-module sfe_gates_tb
# the simulator stops at the first $error unless it is given a limit
GATES_LIMIT := +verilator+error+limit+1000

# one clock pin of every macro of a role in the part's macro set, as wrapper.instance.pin
macro_pins = $(shell python3 -c 'import sys; sys.path.insert(0, "flow"); import part; \
    print(" ".join(f"{wrapper}.{instance}.$(2)" for wrapper, instance in part.macro_instances(part.load("$(OUTLINE)"), "$(1)")))')

# the probe top: one probe on each clock pin of the macro set, at the wrapper paths of the part's RTL
$(GATES_TB): tests/gates/gates_tb.py flow/part.py $(OUTLINE) $(PART_DESIGN) $(RTL_FILES)
	@mkdir -p $(@D)
	python3 tests/gates/gates_tb.py --outline $(OUTLINE) $@

# faults: the bank gate opened by writes alone, and the line buffers' read gate on the write enable
GATES_FAULTS := write_only read_on_write
GATES_FILE_write_only := $(filter %/sfe_sram_256x128.sv,$(RTL_FILES))
GATES_EDIT_write_only := s/\.enable(ce)/.enable(ce \& we)/
GATES_PINS_write_only := $(call macro_pins,bank,clk)
GATES_FILE_read_on_write := $(filter %/sfe_sram_64x64_2p.sv,$(RTL_FILES))
GATES_EDIT_read_on_write := /u_read_clock_gate/,/);/ s/\.enable(rd_en)/.enable(wr_en)/
GATES_PINS_read_on_write := $(call macro_pins,line,rclk)

$(GATES_OUT)/probe/sim: $(GATES_SOURCES) $(PART_DESIGN)
	mkdir -p $(@D)
	verilator $(GATES_FLAGS) -Mdir $(@D) $(GATES_SOURCES) -o sim > $(@D).build.log 2>&1 || (tail -20 $(@D).build.log; false)

# each fault is a patched copy of one wrapper in place of the original, and must differ from it
$(GATES_FAULTS:%=$(GATES_OUT)/%/sim): $(GATES_OUT)/%/sim: $(GATES_SOURCES) $(PART_DESIGN)
	mkdir -p $(@D)
	sed -e '$(GATES_EDIT_$*)' $(GATES_FILE_$*) > $(@D)/$(notdir $(GATES_FILE_$*))
	! cmp -s $(GATES_FILE_$*) $(@D)/$(notdir $(GATES_FILE_$*))
	verilator $(GATES_FLAGS) -Mdir $(@D) $(patsubst $(GATES_FILE_$*),$(@D)/$(notdir $(GATES_FILE_$*)),$(GATES_SOURCES)) -o sim \
	    > $(@D).build.log 2>&1 || (tail -20 $(@D).build.log; false)

test-gates: $(GATES_OUT)/probe/sim
	@failed=0; logs=; for run in $(GATES_RUNS); do \
	    log=$(GATES_OUT)/$$run.log; logs="$$logs $$log"; \
	    $< +test=$$run +period_ns=$(GATES_PERIOD) $(GATES_LIMIT) > $$log 2>&1; \
	    if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q '%Error' $$log; then \
	        echo "PASS gates $$run: $$(grep -E '^SRAM clock pins' $$log)"; \
	    else \
	        echo "FAIL gates $$run (see $$log)"; grep -m 10 '%Error' $$log; failed=1; \
	    fi; \
	done; \
	tclsh tests/gates/gate_totals.tcl $(OUTLINE) $$logs || failed=1; exit $$failed

# a fault must fail the workload, with mismatches on exactly the pins that it touches
define gates_fault
log=$(GATES_OUT)/$(1).log; \
$(GATES_OUT)/$(1)/sim +test=workload +period_ns=$(GATES_PERIOD) $(GATES_LIMIT) > $$log 2>&1; \
wrong="$$(grep -E '^gate ' $$log | grep -v -E ' 0 mismatches$$' | cut -d' ' -f2 | tr -d : | LC_ALL=C sort | xargs)"; \
if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH FAIL" ] && [ "$$wrong" = "$(sort $(GATES_PINS_$(1)))" ]; then \
    echo "PASS gates-test $(1) fails on $$wrong"; \
else \
    echo "FAIL gates-test $(1): mismatches on '$$wrong', expected on '$(sort $(GATES_PINS_$(1)))' (see $$log)"; failed=1; \
fi;
endef

# Banks that a run leaves idle must fail too. Since the fold the chain run streams frames as well, so
# the idle case is the write-only fault's log with the access counts of the bank role's macros set to
# zero, each of which must be caught. The same log's counts must be refused under another part's macro
# set.
GATES_NOTHING :=
GATES_IDLE_PINS := $(call macro_pins,bank,clk)
GATES_IDLE_PATTERN := $(subst $(GATES_NOTHING) $(GATES_NOTHING),|,$(subst .,\.,$(GATES_IDLE_PINS)))

gates-test: $(GATES_FAULTS:%=$(GATES_OUT)/%/sim) $(GATES_OUT)/probe/sim
	@failed=0; $(foreach fault,$(GATES_FAULTS),$(call gates_fault,$(fault))) \
	log=$(GATES_OUT)/idle.log; \
	sed -E 's/^(gate ($(GATES_IDLE_PATTERN)): )[0-9]+ accessed,/\10 accessed,/' $(GATES_OUT)/write_only.log > $$log; \
	if [ "$$(grep -c -E '^gate [^ ]+: 0 accessed,' $$log)" -eq $(words $(GATES_IDLE_PINS)) ] \
	    && ! tclsh tests/gates/gate_totals.tcl $(OUTLINE) $$log > $(GATES_OUT)/idle.totals 2>&1 \
	    && [ "$$(grep -c 'has no cycle counted as accessed' $(GATES_OUT)/idle.totals)" -eq $(words $(GATES_IDLE_PINS)) ]; then \
	    echo "PASS gates-test idle SRAMs fail: $$(grep -c 'has no cycle counted as accessed' $(GATES_OUT)/idle.totals) counts of zero"; \
	else \
	    echo "FAIL gates-test idle SRAMs were not caught (see $(GATES_OUT)/idle.totals)"; failed=1; \
	fi; \
	if ! tclsh tests/gates/gate_totals.tcl $(MACRO_SET_OTHER) $(GATES_OUT)/write_only.log > $(GATES_OUT)/other.totals 2>&1 \
	    && grep -q '^FAIL gate_totals: .*: unexpected line for ' $(GATES_OUT)/other.totals; then \
	    echo "PASS gates-test counts under $(MACRO_SET_OTHER) fail: $$(grep -m 1 'has counts for' $(GATES_OUT)/other.totals)"; \
	else \
	    echo "FAIL gates-test counts under $(MACRO_SET_OTHER) were not refused (see $(GATES_OUT)/other.totals)"; failed=1; \
	fi; exit $$failed
