# the reset window of both reset ports, at LANES lanes and the part's period

RESETS_OUT ?= $(BUILD)/resets
RESETS_CASES := chain pixel
RESETS_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(PART_DESIGN)"))["clocks"][0]["period_ns"])')
RESETS_FLAGS = --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY --top-module sfe_resets_tb -GLANES=$(LANES)
# the simulator stops at the first $error unless it is given a limit
RESETS_LIMIT := +verilator+error+limit+100

# the models, the RTL under folder $(1) and the bench
resets_sources = $(addprefix $(1),$(MACRO_MODELS) $(RTL_FILES)) tb/sfe_icg_model.sv tests/resets/sfe_resets_tb.sv

define resets_build
mkdir -p $(1)
verilator $(RESETS_FLAGS) -Mdir $(1) $(2) -o sim > $(1).build.log 2>&1 || (tail -20 $(1).build.log; false)
endef

# each case in its own run, whose errors are shown when it fails
define resets_run
$(1)/sim +case=$(2) +period_ns=$(RESETS_PERIOD) $(RESETS_LIMIT) > $(1)/$(2).log 2>&1
endef

.PHONY: test-resets resets-test

$(RESETS_OUT)/lanes$(LANES)/sim: $(call resets_sources,) $(PART_DESIGN)
	$(call resets_build,$(@D),$(call resets_sources,))

test-resets: $(RESETS_OUT)/lanes$(LANES)/sim
	@failed=0; for run in $(RESETS_CASES); do \
	    if $(call resets_run,$(<D),$$run) && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(<D)/$$run.log)" = "BENCH PASS" ]; then \
	        echo "PASS resets $$run at $(LANES) lanes"; \
	    else \
	        echo "FAIL resets $$run at $(LANES) lanes (see $(<D)/$$run.log)"; \
	        grep -F '%Error' $(<D)/$$run.log | grep -v -F 'Verilog $$stop' || true; \
	        failed=1; \
	    fi; \
	done; exit $$failed

# The fault run takes the window as it was before the fix, from a patch on a copy of rtl/. A patch that
# only applies with an offset or fuzz is refused, since its lines may no longer be the ones that it was
# written for. Both cases must fail with these lines.
RESETS_PATCH := tests/faults/reset_window.patch
RESETS_FAULT := $(RESETS_OUT)/fault$(LANES)
RESETS_FAULT_LINES := "chain: cfg_in_ready 1 at A+1" "chain: header transferred at A+1, expected B+2" \
    "chain: no read response on cfg_out_*" "pixel: pix_tready 1 at A+1" "pixel: beat transferred at A+1, expected B+2" \
    "pixel: STATUS 0x00000000, expected 0x00000001"

resets-test:
	@test -f $(RESETS_PATCH) || { echo "FAIL resets-test: $(RESETS_PATCH) is missing"; exit 1; }
	rm -rf $(RESETS_FAULT) && mkdir -p $(RESETS_FAULT)
	cp -r rtl $(RESETS_FAULT)/rtl
	patch -d $(RESETS_FAULT) -p1 --fuzz=0 --no-backup-if-mismatch < $(RESETS_PATCH) > $(RESETS_FAULT)/patch.log 2>&1 \
	    || { cat $(RESETS_FAULT)/patch.log; exit 1; }
	! grep -E 'offset|fuzz' $(RESETS_FAULT)/patch.log
	! diff -r -q rtl $(RESETS_FAULT)/rtl > /dev/null
	$(call resets_build,$(RESETS_FAULT)/bench,$(call resets_sources,$(RESETS_FAULT)/))
	@failed=0; for run in $(RESETS_CASES); do \
	    if $(call resets_run,$(RESETS_FAULT)/bench,$$run) \
	        || [ "$$(grep -E '^BENCH (PASS|FAIL)' $(RESETS_FAULT)/bench/$$run.log)" != "BENCH FAIL" ]; then \
	        echo "FAIL resets-test $$run did not end in BENCH FAIL (see $(RESETS_FAULT)/bench/$$run.log)"; failed=1; \
	    fi; \
	done; \
	for line in $(RESETS_FAULT_LINES); do \
	    if grep -q -F ": $$line" $(RESETS_FAULT)/bench/$${line%%:*}.log; then \
	        echo "PASS resets-test $$line"; \
	    else \
	        echo "FAIL resets-test no error '$$line' (see $(RESETS_FAULT)/bench/$${line%%:*}.log)"; failed=1; \
	    fi; \
	done; exit $$failed
