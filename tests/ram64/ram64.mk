# the 64-bit memory derivative: its own bench runs through the locked bench makefile, the check that
# each build holds both halves of every bank, and the proof that its bank wrapper equals the grade's

RAM64_TARGETS := ram64-test-lanes ram64-test-chain4 ram64-test-collisions ram64-test-xprop ram64-halves-test \
    ram64-wrapper-equivalence ram64-wrapper-equivalence-test ram64-test-gates ram64-gates-test

.PHONY: $(RAM64_TARGETS)

ifneq ($(PART),$(RAM64))

# every target runs in the part's own make, where RTL_FILES and MACRO_MODELS are the derivative's
$(RAM64_TARGETS):
	$(RAM64_MAKE) $@

else

# bench runs

# The bench makefile reads the 800 MHz description and a fixed model list, so the derivative's files,
# models, period and build folder go on its command line.
RAM64_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(PART_DESIGN)"))["clocks"][0]["period_ns"])')
RAM64_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PART_DESIGN)"))["bench"]["files"]))')
RAM64_BENCH_OUT := $(BUILD)/tb
RAM64_BENCH = $(MAKE) --no-print-directory -f tb/bench.mk BENCH_OUT=$(RAM64_BENCH_OUT) BENCH_PERIOD=$(RAM64_PERIOD) \
    BENCH_RTL="$(RTL_FILES)" BENCH_MODELS="$(MACRO_MODELS) tb/sfe_icg_model.sv" BENCH_FILES="$(RAM64_BENCH_FILES)"
RAM64_XPROP_OUT := $(BUILD)/xprop

# the kit's clock gate, which the check reads as a black box where a run takes the kit's cell models
HALVES_CELLS := $(filter $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS%,$(CELL_LIBS))
check_halves = python3 tests/ram64/check_halves.py --outline $(OUTLINE) --top $(DESIGN) --cells $(HALVES_CELLS) $(1) $(2)

# each build is checked before its runs
ram64-test-lanes:
	$(RAM64_BENCH) $(RAM64_BENCH_OUT)/lanes48/sim $(RAM64_BENCH_OUT)/lanes56/sim
	$(call check_halves,lanes48,$(RAM64_BENCH_OUT)/lanes48)
	$(call check_halves,lanes56,$(RAM64_BENCH_OUT)/lanes56)
	$(RAM64_BENCH) lanes

ram64-test-chain4:
	$(RAM64_BENCH) $(RAM64_BENCH_OUT)/chain4/sim
	$(call check_halves,chain4,$(RAM64_BENCH_OUT)/chain4)
	$(RAM64_BENCH) chain4

ram64-test-collisions:
	$(RAM64_BENCH) $(RAM64_BENCH_OUT)/collisions/sim
	$(call check_halves,collisions,$(RAM64_BENCH_OUT)/collisions)
	$(RAM64_BENCH) collisions

ram64-test-xprop:
	$(MAKE) --no-print-directory -f tools/fourstate.mk FOURSTATE_OUT=$(RAM64_XPROP_OUT) FOURSTATE_DESIGN=$(PART_DESIGN) \
	    FOURSTATE_MODELS="$(MACRO_MODELS)" $(RAM64_XPROP_OUT)/files.f
	$(call check_halves,xprop,$(RAM64_XPROP_OUT)/files.f)
	$(MAKE) --no-print-directory -f tools/fourstate.mk FOURSTATE_OUT=$(RAM64_XPROP_OUT) FOURSTATE_DESIGN=$(PART_DESIGN) \
	    FOURSTATE_MODELS="$(MACRO_MODELS)" xprop xprop-random

# The clock-gate probe bench (make test-gates and gates-test in test.mk) on the derivative's RTL and
# models, with a probe on each of the 18 clock pins of its macro set; the probe build is checked first.
ram64-test-gates: $(GATES_OUT)/probe/sim
	$(call check_halves,gates,$(GATES_OUT)/probe)
	$(MAKE) --no-print-directory test-gates

ram64-gates-test:
	$(MAKE) --no-print-directory gates-test

# The check must refuse the grade's own builds, which hold one fakeram_256x128 in each bank: the lanes
# bench of make test-lanes and the file list of the four-state runs.
ram64-halves-test:
	$(GRADE_BENCH) build/tb/lanes48/sim
	$(MAKE) --no-print-directory -f tools/fourstate.mk build/xprop/files.f
	@mkdir -p $(BUILD); failed=0; for build in build/tb/lanes48 build/xprop/files.f; do \
	    log=$(BUILD)/halves-test.log; \
	    if $(call check_halves,grade,$$build) > $$log 2>&1; then \
	        echo "FAIL ram64-halves-test: the grade's build $$build passed"; failed=1; \
	    elif [ "$$(grep -c '^FAIL halves grade: u_[a-z0-9]* holds u_ram (rtl/macros/fakeram_256x128.sv, 256 x 128), not u_ram_low and u_ram_high$$' $$log)" -eq 6 ]; then \
	        echo "PASS ram64-halves-test $$build fails: $$(head -1 $$log)"; \
	    else \
	        echo "FAIL ram64-halves-test $$build: not refused for its six banks"; cat $$log; failed=1; \
	    fi; \
	done; exit $$failed

# wrapper equivalence

# The grade's body of the bank wrapper with its model is the reference, and the derivative's body with
# both halves' models is lowered to gate cells; the clock gate is the kit's cell on both sides. The
# checker refuses paths through the build link, so it runs in the real folder.
WRAPPER := $(shell python3 -c 'import json; print(json.load(open("$(OUTLINE)"))["macro_set"]["bank"]["wrapper"])')
WRAPPER_LIBS := $(HALVES_CELLS)
GRADE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')
GRADE_MODELS := $(shell python3 -c 'import json; print(" ".join(e["model"] for e in json.load(open("outline/$(DESIGN).json"))["macro_set"].values()))')
WRAPPER_OUT = $(realpath build)/$(PART)/wrapper_equivalence
RAM64_WRAPPER_FILE := $(filter-out $(GRADE_RTL),$(RTL_FILES))

# Faults, each in one half: bits 64 and 65 written crossed into the high half, and bits 0 and 1 read
# crossed out of the low half. Bit 64 written from bit 63 was also proved different, but in 384 to
# 1,101 s, since a memory column without a partner leaves the checker to search.
WRAPPER_FAULTS := high_write_bits low_read_bits
WRAPPER_EDIT_high_write_bits := s/\.wd_in(wr_data\[127:64\])/.wd_in({wr_data[127:66], wr_data[64], wr_data[65]})/
WRAPPER_FIRST_high_write_bits := rd_data\[6[45]\]
WRAPPER_EDIT_low_read_bits := s/\.rd_out(rd_data\[63:0\])/.rd_out({rd_data[63:2], rd_data[0], rd_data[1]})/
WRAPPER_FIRST_low_read_bits := rd_data\[[01]\]

# a run's folder: the reference, the candidate from the derivative's files with the wrapper given
# second, and the job
define wrapper_inputs
test "$(words $(RAM64_WRAPPER_FILE))" -eq 1
mkdir -p $(1)/in
$(WRAPPER_REFERENCE) -o $(1)/in/reference.v $(GRADE_RTL) $(GRADE_MODELS) > $(1)/reference.log 2>&1 || { cat $(1)/reference.log; exit 1; }
TMPDIR=/tmp yosys -q -l $(1)/candidate.log -p "$(foreach lib,$(WRAPPER_LIBS),read_liberty -lib $(lib);) \
    read_slang --ignore-assertions --top $(WRAPPER) $(patsubst $(RAM64_WRAPPER_FILE),$(2),$(RTL_FILES)) $(MACRO_MODELS); \
    proc; flatten; memory_map; opt_clean; techmap; opt_clean; write_verilog -noattr -noexpr $(1)/in/candidate.v"
sed -e 's|@TOP@|$(WRAPPER)|g' -e 's|@THREADS@|$(THREADS)|g' \
    -e "s|@LIBERTY@|$(foreach lib,$(WRAPPER_LIBS),'$(lib)',)|; s|,]|]|" $(WRAPPER_EQUIV_JOB) > $(1)/job.yaml
endef

ram64-wrapper-equivalence:
	test -n "$(realpath build)" && rm -rf $(WRAPPER_OUT)/pass
	$(call wrapper_inputs,$(WRAPPER_OUT)/pass,$(RAM64_WRAPPER_FILE))
	cd $(WRAPPER_OUT)/pass && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -3 run.log; exit 1; }
	$(EQUIV_SUMMARY) $(WRAPPER_OUT)/pass/report.json

# each fault is a copy of the derivative's wrapper that differs from it in one line, and the checker
# must prove a difference that shows first on the bits that it touches
define wrapper_fault
rm -rf $(WRAPPER_OUT)/$(1) && mkdir -p $(WRAPPER_OUT)/$(1)
sed -e '$(WRAPPER_EDIT_$(1))' $(RAM64_WRAPPER_FILE) > $(WRAPPER_OUT)/$(1)/$(notdir $(RAM64_WRAPPER_FILE))
test "$$(diff $(RAM64_WRAPPER_FILE) $(WRAPPER_OUT)/$(1)/$(notdir $(RAM64_WRAPPER_FILE)) | grep -c '^>')" -eq 1
$(call wrapper_inputs,$(WRAPPER_OUT)/$(1),$(WRAPPER_OUT)/$(1)/$(notdir $(RAM64_WRAPPER_FILE)))
status=0; ( cd $(WRAPPER_OUT)/$(1) && $(EQUIV_RUN) job.yaml > run.log 2>&1 ) || status=$$?; \
summary=$$($(EQUIV_SUMMARY) $(WRAPPER_OUT)/$(1)/report.json 2>&1) || true; \
if [ $$status -eq $(EQUIV_DIFFERENT) ] && echo "$$summary" | grep -q 'first at $(WRAPPER_FIRST_$(1)) '; then \
    echo "PASS ram64-wrapper-equivalence-test $(1): $$summary"; \
else echo "FAIL ram64-wrapper-equivalence-test $(1): exit $$status, $$summary"; fi | tee -a $(WRAPPER_OUT)/faults.log

endef

ram64-wrapper-equivalence-test:
	@test -n "$(realpath build)" && mkdir -p $(WRAPPER_OUT) && rm -f $(WRAPPER_OUT)/faults.log
	$(foreach fault,$(WRAPPER_FAULTS),$(call wrapper_fault,$(fault)))
	@passed=$$(grep -c '^PASS ' $(WRAPPER_OUT)/faults.log || true); \
	echo "ram64-wrapper-equivalence-test: $$passed passed, $$(( $(words $(WRAPPER_FAULTS)) - passed )) failed"; \
	[ $$passed -eq $(words $(WRAPPER_FAULTS)) ]

endif
