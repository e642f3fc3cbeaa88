FORMAL_OUT := build/formal
PYTHON ?= python3
SBY ?= sby

# harness and mutant of each proof; the harness names its .sby file
FORMAL_EQUIVALENT := backtrack:draining_row backtrack:sequence_level backtrack:offset_bit3 backtrack:trace_space \
    lane_start:active_early lane_start:active_held lane_start:row_bit4 ingress:first_valid ingress:first_corridor \
    ingress:first_stuck bank:read_row bank:read_rotation
FORMAL_DIFFERENT := backtrack:sequence_base lane_start:row_bit0 ingress:flush_early

FORMAL_SOURCES := formal/mutate.py formal/backtrack.sby formal/lane_start.sby formal/ingress.sby formal/bank.sby \
    formal/sfe_backtrack_miter.sv formal/sfe_lane_start_miter.sv formal/sfe_ingress_miter.sv formal/sfe_bank_miter.sv \
    formal/sfe_sram_256x128_cut.sv rtl/sfe_backtrack.sv rtl/sfe_start_gen.sv rtl/sfe_stream_out.sv \
    rtl/sfe_frame_ctrl.sv rtl/sfe_cost.sv rtl/sfe_pixel_in.sv rtl/sfe_bank_store.sv

# a mutant's copy is written from the frozen RTL in every run, and its proof must end in a pass
define formal_run
	@failed=0; for proof in $(1); do \
	    harness=$${proof%%:*}; mutant=$${proof#*:}; start=$$(date +%s); \
	    $(PYTHON) formal/mutate.py $$mutant $(FORMAL_OUT)/$$mutant || exit 1; \
	    (cd formal && $(SBY) -f -d ../$(FORMAL_OUT)/$$mutant/sby $$harness.sby $$mutant) > $(FORMAL_OUT)/$$mutant.log 2>&1 || true; \
	    status=$$(grep -o 'DONE ([A-Z]*' $(FORMAL_OUT)/$$mutant.log | tail -1 | cut -c7- || true); \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ "$$status" = "$(2)" ]; then \
	        echo "PASS $$mutant: $(3) in $$seconds s"; \
	    else \
	        echo "FAIL $$mutant: $${status:-no result} in $$seconds s, $(2) expected (see $(FORMAL_OUT)/$$mutant.log)"; failed=1; \
	    fi; \
	done; exit $$failed
endef

.PHONY: prove-mutants prove-mutants-test

prove-mutants: $(FORMAL_SOURCES) | $(FORMAL_OUT)
	$(call formal_run,$(FORMAL_EQUIVALENT),PASS,proved equivalent)

# mutants that change an output: each proof must end in a counterexample. The cover run shows that the
# backtrack harness's assumptions still let a level's rows be issued.
prove-mutants-test: $(FORMAL_SOURCES) | $(FORMAL_OUT)
	$(call formal_run,$(FORMAL_DIFFERENT),FAIL,counterexample found)
	@$(PYTHON) formal/mutate.py sequence_level $(FORMAL_OUT)/sequence_level
	@(cd formal && $(SBY) -f -d ../$(FORMAL_OUT)/reach/sby backtrack.sby reach) > $(FORMAL_OUT)/reach.log 2>&1 \
	    || { echo "FAIL reach: no level-2 row issue within 16 cycles (see $(FORMAL_OUT)/reach.log)"; false; }
	@echo "PASS reach: a level-2 row issue is covered"

$(FORMAL_OUT):
	mkdir -p $@
