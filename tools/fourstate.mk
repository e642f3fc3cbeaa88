# Four-state runs of tests/xprop with Poppy: the resets at their minimum length from an unknown start
# (poppy sim), and from random two-state starts of ningaui_sfe (--two-state=random:SEED).
FOURSTATE_MK := 1
FOURSTATE_OUT ?= build/xprop
FOURSTATE_DESIGN ?= design.json
FOURSTATE_SEEDS ?= 1 2 3 4
FOURSTATE_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# the macro models; a part with macros of its own gives their models
FOURSTATE_MODELS ?= rtl/macros/*.sv
POPPY ?= poppy
# the simulator takes every core unless it is told otherwise
FOURSTATE_THREADS ?= 4
POPPY_SIM = $(POPPY) sim --threads $(FOURSTATE_THREADS) --build-threads $(FOURSTATE_THREADS)

.PHONY: xprop xprop-random FORCE

# The list is written afresh on every call and replaced only when its text changes, so that a list written
# with other paths (an empty kit path, say) never outlives them; every path in it must exist.
$(FOURSTATE_OUT)/files.f: $(FOURSTATE_DESIGN) tests/xprop/sfe_xprop_tb.sv FORCE
	mkdir -p $(FOURSTATE_OUT)
	( echo $(FOURSTATE_CELLS); printf '%s\n' $(FOURSTATE_MODELS); \
	  python3 -c "import json; print('\n'.join(json.load(open('$(FOURSTATE_DESIGN)'))['files']))"; \
	  echo tests/xprop/sfe_xprop_tb.sv ) > $@.new
	@missing=0; while read -r path; do \
	    if [ ! -f "$$path" ]; then echo "FAIL xprop file list: $$path does not exist"; missing=1; fi; \
	done < $@.new; if [ $$missing -ne 0 ]; then rm -f $@.new; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

xprop: $(FOURSTATE_OUT)/files.f
	@if $(POPPY_SIM) -nospecify -f $< --top sfe_xprop_tb --seed 1 > $(FOURSTATE_OUT)/xprop.log 2>&1 \
	    && grep -q '^BENCH PASS' $(FOURSTATE_OUT)/xprop.log; then \
	    echo "PASS xprop"; \
	else \
	    echo "FAIL xprop (see $(FOURSTATE_OUT)/xprop.log)"; exit 1; \
	fi

xprop-random: $(FOURSTATE_OUT)/files.f
	@failed=0; for seed in $(FOURSTATE_SEEDS); do \
	    if $(POPPY_SIM) -nospecify -f $< --top sfe_xprop_tb --seed $$seed --two-state=random:$$seed \
	        --two-state-module ningaui_sfe > $(FOURSTATE_OUT)/random-$$seed.log 2>&1 \
	        && grep -q '^BENCH PASS' $(FOURSTATE_OUT)/random-$$seed.log; then \
	        echo "PASS xprop-random seed $$seed"; \
	    else \
	        echo "FAIL xprop-random seed $$seed (see $(FOURSTATE_OUT)/random-$$seed.log)"; failed=1; \
	    fi; \
	done; exit $$failed
