ifndef FOLD_EQUIVALENCE_MK
FOLD_EQUIVALENCE_MK := $(lastword $(MAKEFILE_LIST))

# on its own, the include takes the design, its sources and libraries and the tool variables from
# the Makefile
ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
include Makefile
.DEFAULT_GOAL := fold-equivalence
endif

# release 1.3 as built and routed: the patched copy's views in the release rebuild
FOLD_NETLIST ?= build/releases/1.3/build/ignored_write/views/$(DESIGN).v
FOLD_OUT = $(realpath build)/fold_equivalence

# the sources as the fold left them
FOLD_COMMIT := f2025a3
FOLDED_RTL = $(FOLD_OUT)/folded/src

$(FOLDED_RTL)/rtl: FORCE
	rm -rf $(FOLDED_RTL) && mkdir -p $(FOLDED_RTL)
	git archive $(FOLD_COMMIT) rtl | tar -x -C $(FOLDED_RTL)

# faults: an AND2 of the chain unit made an OR2, and the NAND that reads ERRORS given the flag's
# complement in place of the flag
FOLD_FAULTS := and_to_or nand_input
FOLD_EDIT_and_to_or := s/^ AND2x2_ASAP7_75t_R \\u_chain\._0588_ / OR2x2_ASAP7_75t_R \\u_chain._0588_ /
FOLD_EDIT_nand_input := / spare_g34_nand1 (/,/;$$/ s/\.B(errors_flag)/.B(errors_flag_n)/

.PHONY: fold-equivalence fold-equivalence-test

# A run's folder holds the word-level reference of rtl/, the netlist without its scan outputs and
# the job. The checker refuses paths through the build link, so the folder is the real one.
define fold_inputs
test -n "$(realpath build)"
test -f $(or $(2),$(FOLD_NETLIST)) || { echo "no netlist $(or $(2),$(FOLD_NETLIST)): rebuild release 1.3 or set FOLD_NETLIST"; exit 1; }
rm -rf $(1) && mkdir -p $(1)/in
$(EQUIV_REFERENCE) -o $(1)/in/reference.v $(or $(3),$(RTL_FILES)) > $(1)/reference.log 2>&1 || { cat $(1)/reference.log; exit 1; }
$(EQUIV_NETLIST) $(or $(2),$(FOLD_NETLIST)) $(1)/in/netlist.v scan_out
sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|g' \
    -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,]|]|" $(FOLD_EQUIV_JOB) > $(1)/job.yaml
endef

# a run in its folder, which must end equivalent
define fold_prove
cd $(1) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -3 run.log; exit 1; }
$(EQUIV_SUMMARY) $(1)/report.json
endef

# a fault's netlist, faulty.v, must differ from the run's in exactly one line, and takes its place
define fold_swap
test "$$(diff $(1)/in/netlist.v $(1)/in/faulty.v | grep -c '^>')" -eq 1
mv $(1)/in/faulty.v $(1)/in/netlist.v
endef

fold-equivalence: $(FOLDED_RTL)/rtl
	$(call fold_inputs,$(FOLD_OUT)/pass,,$(addprefix $(FOLDED_RTL)/,$(RTL_FILES)))
	$(call fold_prove,$(FOLD_OUT)/pass)

# each fault changes exactly one line of the netlist, and the checker must prove a difference
define fold_fault
$(call fold_inputs,$(FOLD_OUT)/$(1),,$(addprefix $(FOLDED_RTL)/,$(RTL_FILES)))
sed -e '$(FOLD_EDIT_$(1))' $(FOLD_OUT)/$(1)/in/netlist.v > $(FOLD_OUT)/$(1)/in/faulty.v
$(call fold_swap,$(FOLD_OUT)/$(1))
status=0; ( cd $(FOLD_OUT)/$(1) && $(EQUIV_RUN) job.yaml > run.log 2>&1 ) || status=$$?; \
read=0; summary=$$($(EQUIV_SUMMARY) $(FOLD_OUT)/$(1)/report.json 2>&1) || read=1; \
if [ $$status -eq $(EQUIV_DIFFERENT) ] && [ $$read -eq 0 ]; then echo "PASS fold-equivalence-test $(1): $$summary"; \
else echo "FAIL fold-equivalence-test $(1): exit $$status, $$summary"; fi | tee -a $(FOLD_OUT)/faults.log

endef

fold-equivalence-test: $(FOLDED_RTL)/rtl
	@test -n "$(realpath build)" && rm -f $(FOLD_OUT)/faults.log
	$(foreach fault,$(FOLD_FAULTS),$(call fold_fault,$(fault)))
	@passed=$$(grep -c '^PASS ' $(FOLD_OUT)/faults.log || true); \
	echo "fold-equivalence-test: $$passed passed, $$(( $(words $(FOLD_FAULTS)) - passed )) failed"; \
	[ $$passed -eq $(words $(FOLD_FAULTS)) ]

# The grade's placed netlist against the folded sources as the fold left them (commit f2025a3), before
# any timing edit, with only the reset window's mend (commit df54174) applied: every unit whose
# registers are unchanged must prove equal. The fault run turns the buffer in front of
# cfg_out_data[3] into an inverter. A changed AND2 in the lane array and one in the chain unit were
# tried first; the checker found no answer for either within its search (1,237 s and more than
# 540 s), since neither difference reached a port from reset in the frames it tried.
RESET_MEND_COMMIT := df54174
GRADE_NETLIST ?= $(BUILD)/placed.v
MENDED_RTL = $(FOLD_OUT)/mended/src

.PHONY: grade-equivalence grade-equivalence-test

$(MENDED_RTL)/rtl: $(FOLDED_RTL)/rtl
	rm -rf $(MENDED_RTL) && mkdir -p $(dir $(MENDED_RTL))
	cp -r $(FOLDED_RTL) $(MENDED_RTL)
	git diff $(RESET_MEND_COMMIT)~1 $(RESET_MEND_COMMIT) -- rtl | patch -p1 -s -d $(MENDED_RTL)

grade-equivalence: $(GRADE_NETLIST) $(MENDED_RTL)/rtl
	$(call fold_inputs,$(FOLD_OUT)/grade,$(GRADE_NETLIST),$(addprefix $(MENDED_RTL)/,$(RTL_FILES)))
	$(call fold_prove,$(FOLD_OUT)/grade)

grade-equivalence-test: $(GRADE_NETLIST) $(MENDED_RTL)/rtl
	$(call fold_inputs,$(FOLD_OUT)/grade_fault,$(GRADE_NETLIST),$(addprefix $(MENDED_RTL)/,$(RTL_FILES)))
	awk '{ if (index($$0, ".Y(cfg_out_data[3]));") && previous ~ /^ BUFx/) sub(/^ BUFx[^_]*_/, " INVx2_", previous); \
	    if (NR > 1) print previous; previous = $$0 } END { print previous }' \
	    $(FOLD_OUT)/grade_fault/in/netlist.v > $(FOLD_OUT)/grade_fault/in/faulty.v
	$(call fold_swap,$(FOLD_OUT)/grade_fault)
	status=0; ( cd $(FOLD_OUT)/grade_fault && $(EQUIV_RUN) job.yaml > run.log 2>&1 ) || status=$$?; \
	test $$status -eq $(EQUIV_DIFFERENT) && $(EQUIV_SUMMARY) $(FOLD_OUT)/grade_fault/report.json

endif
