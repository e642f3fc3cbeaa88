# the patched testbench on release 1.3's patched RTL, and on RTL with a fault in it

IW_BENCH := $(IW_BUILD)/bench
IW_FAULTS_OUT := $(IW_BUILD)/faults

.PHONY: ignored-write-bench ignored-write-bench-test

# as bench_folder, for this ECO's copy, with the RTL of folder $(2)
define iw_bench_folder
rm -rf $(1) && mkdir -p $(1)/out
for folder in tb tests model; do ln -sr $(IW_SRC)/$$folder $(1)/$$folder; done
ln -sr $(2) $(1)/rtl
sed -e 's|$(IW_SRC)/||g' -e 's| +cases=[^"]*||g' $(IW_SRC)/design.json > $(1)/design.json
python3 -c "import json; print('\n'.join(json.load(open('$(1)/design.json'))['bench']['plusargs']))" > $(1)/out/runs.txt
endef

# the run of each file of ERRORS steps
IW_STEPS := chain:packets resets:resets chain4:column

# every file played whole in its run, in Verilator and in the simulator, in the bench folder $(1)
define iw_steps_played
cd $(1) && missing=; played=; for entry in $(IW_STEPS); do \
    run=$${entry%%:*}; name=$${entry#*:}; steps=$$(grep -c . tests/cases/chain/$$name.errors || true); \
    if [ $$run = chain4 ]; then logs=$$(ls out/chain4-*.log 2>/dev/null || true); \
    else logs=$$(ls out/test-$$run*.log out/simulator-test-$$run*.log 2>/dev/null || true); fi; \
    for log in $$logs; do grep -q "^ERRORS $$name: $$steps steps" $$log || missing="$$missing $$name"; done; \
    [ -n "$$logs" ] && [ "$$steps" -gt 0 ] || missing="$$missing $$name"; played="$$played $$name $$steps"; \
done; \
if [ -z "$$missing" ]; then echo "PASS ERRORS steps played:$$played"; else echo "FAIL ERRORS steps not played whole:$$missing"; fi
endef

# The model's tests, the twelve runs, the lane counts, four copies and the unit tests in Verilator,
# then the twelve runs in the simulator, and the ERRORS steps played. A target that does not build
# prints no PASS line, so the count of PASS lines must come out whole.
ignored-write-bench: $(IW_SRC)/design.json
	$(call iw_bench_folder,$(IW_BENCH),$(IW_SRC)/rtl)
	@if python3 $(IW_SRC)/model/test_model.py > $(IW_BENCH)/out/model.log 2>&1; then \
	    echo "PASS model: $$(grep -c '^PASS' $(IW_BENCH)/out/model.log) tests"; \
	else \
	    echo "FAIL model (see $(IW_BENCH)/out/model.log)"; \
	fi | tee $(IW_BENCH)/results.log
	@cd $(IW_BENCH) && $(MASK_BENCH_MAKE) -k bench lanes chain4 units 2>&1 | tee -a results.log || true
	$(call simulator_runs,$(IW_BENCH)) | tee -a $(IW_BENCH)/results.log
	@( $(call iw_steps_played,$(IW_BENCH)) ) | tee -a $(IW_BENCH)/results.log
	@passed=$$(grep -c '^PASS ' $(IW_BENCH)/results.log || true); failed=$$(grep -c '^FAIL ' $(IW_BENCH)/results.log || true); \
	expected=$$((2 * $(MASK_BENCH_RUNS) + 8)); \
	echo "ignored-write bench: $$passed of $$expected passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $$expected ]

# Each fault must fail the runs named for it, with the errors named: RUN:step:FILE:STEP for a step
# of chain/FILE.errors whose ERRORS differs from the model, RUN:read:GOT:EXPECTED for a read that the
# chain checker refuses, RUN:frame:SCENARIO:FRAME for a frame whose seam words differ from the model
# and RUN:unreadable:FILE for a case file that the bench cannot read. Run chain4 is the four-copy
# column, and a fault runs only the runs named for it.
IW_FAULTS := release-1.2 reads_zero status_taken staged_drop clear_any_word clear_any_value clear_wins set_any_word \
    read_sets forward_sets broadcast_missed engine_reset chain_reset_kept padding_bit5 cases
IW_FAULT_release-1.2 := chain:step:packets:1 chain:step:packets:13 chain:read:00000000:00000001 resets:step:resets:1 \
    chain4:step:column:1
IW_FAULT_reads_zero := chain:step:packets:1 chain:step:packets:13 chain:step:packets:14 resets:step:resets:1 \
    chain4:step:column:1
IW_FAULT_status_taken := chain:step:packets:1 resets:step:resets:4 chain4:step:column:10
IW_FAULT_staged_drop := chain:step:packets:20 chain:step:packets:22 chain:step:packets:23
IW_FAULT_clear_any_word := chain:step:packets:35 chain4:step:column:13
IW_FAULT_clear_any_value := chain:step:packets:4 chain:read:00000000:00000001
IW_FAULT_clear_wins := chain:step:packets:23 chain:step:packets:25
IW_FAULT_set_any_word := chain:step:packets:40 chain:step:packets:41
IW_FAULT_read_sets := chain:step:packets:16 chain:read:00000001:00000000
IW_FAULT_forward_sets := chain:step:packets:47 chain:step:packets:48 chain4:step:column:4
IW_FAULT_broadcast_missed := chain:step:packets:49 chain4:step:column:1
IW_FAULT_engine_reset := resets:step:resets:2 resets:step:resets:7 chain4:step:column:9
IW_FAULT_chain_reset_kept := resets:step:resets:3 resets:step:resets:5 chain4:step:column:8
IW_FAULT_padding_bit5 := framing:frame:pad_cost:0
IW_FAULT_cases := chain:step:packets:5 resets:unreadable:resets

# Release 1.2 runs its own RTL, and the cases fault runs this ECO's RTL on case files with one flag of
# chain/packets.errors inverted (step 5) and a line of chain/resets.errors cut short. Every other
# fault is a patch on the copy's RTL.
define iw_fault_rtl
rm -rf $(IW_FAULTS_OUT)/$(1)-rtl
cp -r $(if $(filter release-1.2,$(1)),$(ECO_SRC),$(IW_SRC))/rtl $(IW_FAULTS_OUT)/$(1)-rtl
$(if $(filter release-1.2 cases,$(1)),,patch -s -d $(IW_FAULTS_OUT)/$(1)-rtl -p2 --no-backup-if-mismatch < eco/$(IW)/faults/$(1).patch)
endef

define iw_damaged_cases
rm $(1)/tests && cp -r $(IW_SRC)/tests $(1)/tests
sed -i '5s/^\(packet [0-9]* [0-9]* [0-9a-f]* [0-9]*\) 0 /\1 1 /' $(1)/tests/cases/chain/packets.errors
sed -n 5p $(1)/tests/cases/chain/packets.errors | grep -q '^packet 0 0 04 1 1 ffffffff$$'
sed -i '2s/ [0-9a-f]*$$//' $(1)/tests/cases/chain/resets.errors
endef

iw_fault_runs = $(sort $(foreach check,$(IW_FAULT_$(1)),$(firstword $(subst :, ,$(check)))))
iw_bench_runs = $(filter-out chain4,$(call iw_fault_runs,$(1)))

define iw_fault_run
$(call iw_fault_rtl,$(1))
$(call iw_bench_folder,$(IW_FAULTS_OUT)/$(1),$(IW_FAULTS_OUT)/$(1)-rtl)
$(if $(filter cases,$(1)),$(call iw_damaged_cases,$(IW_FAULTS_OUT)/$(1)))
python3 -c "import json, sys; path = sys.argv[1]; design = json.load(open(path)); bench = design['bench']; \
    bench['plusargs'] = [run for run in bench['plusargs'] if run.split()[0][len('+test='):] in sys.argv[2:]]; \
    json.dump(design, open(path, 'w'), indent=2)" $(IW_FAULTS_OUT)/$(1)/design.json $(call iw_bench_runs,$(1))
@cd $(IW_FAULTS_OUT)/$(1) && $(MASK_BENCH_MAKE) -k $(if $(call iw_bench_runs,$(1)),bench) \
    $(if $(filter chain4,$(call iw_fault_runs,$(1))),chain4) > out/results.log 2>&1 || true
@folder=$(IW_FAULTS_OUT)/$(1); missed=; \
for check in $(IW_FAULT_$(1)); do \
    IFS=: read -r run kind first second <<< "$$check"; \
    if [ "$$run" = chain4 ]; then log=$$folder/out/chain4-1.log; result="^FAIL chain4 seed 1"; \
    else log=$$(ls $$folder/out/test-$$run*.log 2>/dev/null | head -1 || true); result="^FAIL bench +test=$$run"; fi; \
    case "$$kind" in \
        step) pattern="^ERROR bench.* $$first step $$second: ERRORS";; \
        read) pattern="^ERROR (chain|copy [0-3]).*cfg_out word $$first sop 0, expected $$second";; \
        frame) pattern="^ERROR bench.* $$first frame $$second: [0-9]+ seam words differ";; \
        *) pattern="^ERROR bench.*chain/$$first.errors: unreadable line";; \
    esac; \
    if [ -z "$$log" ] || [ ! -f "$$log" ] || ! grep -q "$$result" $$folder/out/results.log \
        || ! grep -q -E "$$pattern" $$log; then missed="$$missed $$check"; fi; \
done; \
failing=$$(grep -E '^FAIL (bench|chain4)' $$folder/out/results.log \
    | sed -E -e 's/^FAIL bench \+test=([^ ]*).*/\1/' -e 's/^FAIL chain4 seed ([0-9]+).*/chain4-\1/' | xargs); \
if [ -z "$$missed" ]; then echo "PASS ignored-write-bench-test $(1) fails $$failing: $(IW_FAULT_$(1))"; \
else echo "FAIL ignored-write-bench-test $(1) not caught as$$missed (failing: $$failing, see $$folder/out)"; fi \
    | tee -a $(IW_FAULTS_OUT)/results.log

endef

# the faults of the RTL, then a plan step that ERRORS does not show, a padding case that the seams do
# not show, the steps check on the damaged cases, and the model's rule with the clear winning over a
# set
ignored-write-bench-test: $(IW_SRC)/design.json $(ECO_SRC)/design.json
	rm -rf $(IW_FAULTS_OUT) && mkdir -p $(IW_FAULTS_OUT)
	$(foreach fault,$(IW_FAULTS),$(call iw_fault_run,$(fault)))
	@if ! ( cd $(IW_SRC) && python3 -c "import sys; sys.path.insert(0, 'model'); import gen_cases as g; \
	    steps = g.errors_packets_plan(); del steps[1]; g.check_errors_plan('packets', steps, 1)" ) \
	    > $(IW_FAULTS_OUT)/plan.log 2>&1 && grep -q 'packets: step 2 (.*) does not show in ERRORS' $(IW_FAULTS_OUT)/plan.log; then \
	    echo "PASS ignored-write-bench-test plan: a write to 0x02 with the flag already set is refused"; \
	else \
	    echo "FAIL ignored-write-bench-test plan: the generator took a step that ERRORS does not show (see $(IW_FAULTS_OUT)/plan.log)"; \
	fi | tee -a $(IW_FAULTS_OUT)/results.log
	@if ! ( cd $(IW_SRC) && python3 -c "import sys; sys.path.insert(0, 'model'); import gen_cases as g; \
	    g.PAD_MASK_COST = 0xFF; frames = {}; g.make_pad_frame(frames); g.make_pad_scenario(frames)" ) \
	    > $(IW_FAULTS_OUT)/pad.log 2>&1 && grep -q 'pad_cost: padding at the masked cost gives the same seam' $(IW_FAULTS_OUT)/pad.log; then \
	    echo "PASS ignored-write-bench-test pad: padding at a masked cost of 255 is refused"; \
	else \
	    echo "FAIL ignored-write-bench-test pad: the generator took a padding case that the seams do not show (see $(IW_FAULTS_OUT)/pad.log)"; \
	fi | tee -a $(IW_FAULTS_OUT)/results.log
	@if ( $(call iw_steps_played,$(IW_FAULTS_OUT)/cases) ) > $(IW_FAULTS_OUT)/steps.log 2>&1; \
	    grep -q '^FAIL ERRORS steps not played whole:.* resets' $(IW_FAULTS_OUT)/steps.log; then \
	    echo "PASS ignored-write-bench-test steps: the unreadable resets steps are found not played"; \
	else \
	    echo "FAIL ignored-write-bench-test steps: the unreadable resets steps passed as played (see $(IW_FAULTS_OUT)/steps.log)"; \
	fi | tee -a $(IW_FAULTS_OUT)/results.log
	cp -r $(IW_SRC)/model $(IW_FAULTS_OUT)/model
	sed -i 's/^        if ignored:$$/        if ignored and not clears:/' $(IW_FAULTS_OUT)/model/sfe_model.py
	grep -q 'if ignored and not clears:' $(IW_FAULTS_OUT)/model/sfe_model.py
	@if ! python3 $(IW_FAULTS_OUT)/model/test_model.py > $(IW_FAULTS_OUT)/model.log 2>&1 \
	    && grep -q '^FAIL test_ignored_write' $(IW_FAULTS_OUT)/model.log && grep -q '^FAIL test_last_word_clear' $(IW_FAULTS_OUT)/model.log; then \
	    echo "PASS ignored-write-bench-test model: the clear winning over a set fails test_ignored_write and test_last_word_clear"; \
	else \
	    echo "FAIL ignored-write-bench-test model: the model's tests passed a wrong rule (see $(IW_FAULTS_OUT)/model.log)"; \
	fi | tee -a $(IW_FAULTS_OUT)/results.log
	@failed=$$(grep -c '^FAIL ' $(IW_FAULTS_OUT)/results.log || true); passed=$$(grep -c '^PASS ' $(IW_FAULTS_OUT)/results.log || true); \
	echo "ignored-write-bench-test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $$(($(words $(IW_FAULTS)) + 4)) ]
