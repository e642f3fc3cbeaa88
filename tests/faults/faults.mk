SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FAULTS_MK := $(lastword $(MAKEFILE_LIST))

bench-faults:

FAULTS_DIR := $(patsubst %/,%,$(dir $(FAULTS_MK)))
FAULTS_OUT ?= build/faults
FAULTS_JOBS ?= 4
FAULTS_DESIGN := design_900.json
FAULTS_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(FAULTS_DESIGN)"))["clocks"][0]["period_ns"])')

# Each fault must fail the runs named for it, with the errors named: RUN:step:FILE:STEP for a step of
# chain/FILE.errors whose ERRORS differs from the model, RUN:read:GOT:EXPECTED for a read that the
# chain checker refuses, and RUN:frame:SCENARIO:FRAME for a frame whose seam words differ from the
# model. RUN chain4 is the four-copy column with seed 1.
FAULTS := release_1.1 release_1.2 mask_cost_engine_reset late_copy mask_cost_staged_drop first_word register_returns \
    pad_masked reads_zero status_taken ignored_write_staged_drop clear_any_word clear_any_value clear_wins set_any_word \
    read_sets forward_sets broadcast_missed ignored_write_engine_reset chain_reset_kept padding_bit5

# release 1.2's register
FAULT_release_1.1 := chain:read:00000000:000000ff edges:frame:mask_values:0 config:frame:collide_mask:0
FAULT_mask_cost_engine_reset := resets:read:000000ff:00000001 resets:frame:mask_resets:0 resets:frame:mask_resets:3
FAULT_late_copy := config:frame:collide_mask:3 config:frame:collide_mask:5 config:frame:collide_mask:6
FAULT_mask_cost_staged_drop := chain:read:000000ff:00000000 chain:frame:mask_packets:0 config:frame:collide_mask:7
FAULT_first_word := chain:read:000000fe:00000001 chain:frame:mask_packets:3 config:frame:collide_mask:6
FAULT_register_returns := config:frame:collide_mask:0 config:frame:collide_mask:9
FAULT_pad_masked := framing:frame:mask_framing:0 framing:frame:mask_framing:1

# release 1.3's register
FAULT_release_1.2 := chain:step:packets:1 chain:step:packets:13 chain:read:00000000:00000001 resets:step:resets:1 \
    chain4:step:column:1
FAULT_reads_zero := chain:step:packets:1 chain:step:packets:13 chain:step:packets:14 resets:step:resets:1 \
    chain4:step:column:1
FAULT_status_taken := chain:step:packets:1 resets:step:resets:4 chain4:step:column:10
FAULT_ignored_write_staged_drop := chain:step:packets:20 chain:step:packets:22 chain:step:packets:23
FAULT_clear_any_word := chain:step:packets:35 chain4:step:column:13
FAULT_clear_any_value := chain:step:packets:4 chain:read:00000000:00000001
FAULT_clear_wins := chain:step:packets:23 chain:step:packets:25
FAULT_set_any_word := chain:step:packets:40 chain:step:packets:41
FAULT_read_sets := chain:step:packets:16 chain:read:00000001:00000000
FAULT_forward_sets := chain:step:packets:47 chain:step:packets:48 chain4:step:column:4
FAULT_broadcast_missed := chain:step:packets:49 chain4:step:column:1
FAULT_ignored_write_engine_reset := resets:step:resets:2 resets:step:resets:7 chain4:step:column:9
FAULT_chain_reset_kept := resets:step:resets:3 resets:step:resets:5 chain4:step:column:8
FAULT_padding_bit5 := framing:frame:pad_cost:0

# the files of ERRORS steps and the run that plays each
FAULTS_STEPS := chain:packets resets:resets chain4:column

FAULTS_RUNS := $(shell python3 -c 'import json; print(len(json.load(open("$(FAULTS_DESIGN)"))["bench"]["plusargs"]))')

.PHONY: bench-faults bench-faults-runs bench-faults-test

# The folder of one run holds its own copy of rtl/, the locked tb/, tests/ and model/ through links,
# and the grade's design description as design.json, which tb/bench.mk and the bench read from
# the current folder. A patch that only applies with an offset or fuzz has drifted from rtl/ and
# is refused, since its lines may no longer be the ones that it was written for.
define faults_folder
rm -rf $(1) && mkdir -p $(1)/out
cp -r rtl $(1)/rtl
for folder in tb tests model; do ln -sr $$folder $(1)/$$folder; done
cp $(FAULTS_DESIGN) $(1)/design.json
endef

define faults_patch
patch -d $(1)/rtl -p2 --fuzz=0 --no-backup-if-mismatch < $(2) > $(1)/out/patch.log 2>&1 || { cat $(1)/out/patch.log; exit 1; }
! grep -E 'offset|fuzz' $(1)/out/patch.log
! diff -r -q rtl $(1)/rtl > /dev/null
endef

# every run of the grade's description and both seeds of the four-copy column, one build thread
# each, since the faults run side by side
define faults_bench
cd $(1) && $(MAKE) --no-print-directory -k -f tb/bench.mk BENCH_OUT=out BENCH_THREADS=1 BENCH_PERIOD=$(FAULTS_PERIOD) \
    bench chain4 > out/results.log 2>&1 || true
rm -rf $(1)/out/bench $(1)/out/chain4
endef

faults_failing = { grep -E '^FAIL (bench|chain4)' $(1)/out/results.log || true; } \
    | sed -E -e 's/^FAIL bench \+test=([^ ]*).*/\1/' -e 's/^FAIL chain4 seed ([0-9]+).*/chain4-\1/' | LC_ALL=C sort | xargs

# the unpatched RTL passes every run and plays each file of ERRORS steps whole
$(FAULTS_OUT)/none/result.txt:
	$(call faults_folder,$(@D))
	$(call faults_bench,$(@D))
	@folder=$(@D); passed=$$(grep -c -E '^PASS (bench|chain4)' $$folder/out/results.log || true); \
	failed=$$(grep -c -E '^FAIL ' $$folder/out/results.log || true); short=; \
	for entry in $(FAULTS_STEPS); do \
	    run=$${entry%%:*}; name=$${entry#*:}; steps=$$(grep -c . tests/cases/chain/$$name.errors || true); \
	    if [ $$run = chain4 ]; then logs=$$(ls $$folder/out/chain4-*.log 2>/dev/null || true); \
	    else logs=$$(ls $$folder/out/test-$$run*.log 2>/dev/null || true); fi; \
	    [ -n "$$logs" ] && [ "$$steps" -gt 0 ] || short="$$short $$name"; \
	    for log in $$logs; do grep -q "^ERRORS $$name: $$steps steps" $$log || short="$$short $$name"; done; \
	done; \
	if [ $$failed -eq 0 ] && [ $$passed -eq $$(($(FAULTS_RUNS) + 2)) ] && [ -z "$$short" ]; then \
	    echo "PASS bench-faults none: $$passed of $$(($(FAULTS_RUNS) + 2)) runs pass on rtl/"; \
	else \
	    echo "FAIL bench-faults none: $$passed of $$(($(FAULTS_RUNS) + 2)) runs pass on rtl/, steps not played:$$short (see $$folder/out)"; \
	fi > $@

$(FAULTS:%=$(FAULTS_OUT)/%/result.txt): $(FAULTS_OUT)/%/result.txt: $(FAULTS_DIR)/%.patch
	$(call faults_folder,$(@D))
	$(call faults_patch,$(@D),$<)
	$(call faults_bench,$(@D))
	@folder=$(@D); missed=; \
	for check in $(FAULT_$*); do \
	    IFS=: read -r run kind first second <<< "$$check"; \
	    if [ "$$run" = chain4 ]; then log=$$folder/out/chain4-1.log; result="^FAIL chain4 seed 1"; \
	    else log=$$(ls $$folder/out/test-$$run*.log 2>/dev/null | head -1 || true); result="^FAIL bench \+test=$$run( |$$)"; fi; \
	    case "$$kind" in \
	        step) pattern="^ERROR bench.* $$first step $$second: ERRORS";; \
	        read) pattern="^ERROR (chain|copy [0-3]).*cfg_out word $$first sop 0, expected $$second";; \
	        frame) pattern="^ERROR bench.* $$first frame $$second: [0-9]+ seam words differ";; \
	        *) pattern="^unknown check kind";; \
	    esac; \
	    if [ -z "$$log" ] || [ ! -f "$$log" ] || ! grep -q -E "$$result" $$folder/out/results.log \
	        || ! grep -q -E "$$pattern" $$log; then missed="$$missed $$check"; fi; \
	done; \
	failing=$$($(call faults_failing,$$folder)); \
	if [ -z "$(FAULT_$*)" ]; then echo "FAIL bench-faults $*: no expectation"; \
	elif [ -z "$$missed" ]; then echo "PASS bench-faults $* fails $$failing: $(FAULT_$*)"; \
	else echo "FAIL bench-faults $* not caught as$$missed (failing: $$failing, see $$folder/out)"; fi > $@

bench-faults-runs: $(FAULTS_OUT)/none/result.txt $(FAULTS:%=$(FAULTS_OUT)/%/result.txt)

# The faults run side by side in a make of their own, so that the target keeps its job count when
# it is called without -j. Every result file is written anew on each call.
bench-faults:
	rm -rf $(FAULTS_OUT) && mkdir -p $(FAULTS_OUT)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(FAULTS_MK) -j $(FAULTS_JOBS) -k bench-faults-runs > $(FAULTS_OUT)/make.log 2>&1 || true; \
	echo "bench-faults: $$(( $$(date +%s) - start )) s with $(FAULTS_JOBS) jobs" > $(FAULTS_OUT)/time.txt
	@for fault in none $(FAULTS); do \
	    cat $(FAULTS_OUT)/$$fault/result.txt 2>/dev/null || echo "FAIL bench-faults $$fault: no result (see $(FAULTS_OUT)/make.log)"; \
	done | tee $(FAULTS_OUT)/results.log
	@cat $(FAULTS_OUT)/time.txt
	@expected=$$(( $(words $(FAULTS)) + 1 )); \
	passed=$$(grep -c '^PASS ' $(FAULTS_OUT)/results.log || true); failed=$$(( expected - passed )); \
	echo "bench-faults: $$passed passed, $$failed failed"; \
	[ $$passed -eq $$expected ]

# The runs' own check on two bad patches: a blank line that no run can see must be reported as not
# caught, and first_word.patch with its hunk three lines early must be refused.
FAULTS_TEST_OUT := $(FAULTS_OUT)_test

bench-faults-test:
	rm -rf $(FAULTS_TEST_OUT) && mkdir -p $(FAULTS_TEST_OUT)/patches $(FAULTS_TEST_OUT)/rtl
	sed '3a\\' rtl/sfe_chain.sv > $(FAULTS_TEST_OUT)/rtl/sfe_chain.sv
	{ echo "a blank line"; echo; diff -u -L a/rtl/sfe_chain.sv -L b/rtl/sfe_chain.sv rtl/sfe_chain.sv \
	    $(FAULTS_TEST_OUT)/rtl/sfe_chain.sv || true; } > $(FAULTS_TEST_OUT)/patches/blank_line.patch
	awk '/^@@ / { split($$2, old, ","); split($$3, new, ","); \
	    $$2 = "-" (substr(old[1], 2) - 3) "," old[2]; $$3 = "+" (substr(new[1], 2) - 3) "," new[2] } { print }' \
	    $(FAULTS_DIR)/first_word.patch > $(FAULTS_TEST_OUT)/patches/moved_hunk.patch
	! $(MAKE) --no-print-directory -f $(FAULTS_MK) bench-faults FAULTS_DIR=$(FAULTS_TEST_OUT)/patches \
	    FAULTS="blank_line moved_hunk" FAULTS_OUT=$(FAULTS_TEST_OUT)/runs FAULT_blank_line=chain:step:packets:1 \
	    FAULT_moved_hunk="$(FAULT_first_word)" > $(FAULTS_TEST_OUT)/runs.log 2>&1
	grep '^PASS bench-faults none' $(FAULTS_TEST_OUT)/runs.log
	grep '^FAIL bench-faults blank_line not caught as chain:step:packets:1 ' $(FAULTS_TEST_OUT)/runs.log
	grep '^FAIL bench-faults moved_hunk: no result' $(FAULTS_TEST_OUT)/runs.log
	grep 'offset 3 lines' $(FAULTS_TEST_OUT)/runs/make.log
