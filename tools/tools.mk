# tool commands and options; the Makefile and the flow scripts name none of them

THREADS ?= 8

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck


# synthesis reads its settings from SYNTH_* in the environment
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# each layout stage is one OpenROAD script
PNR_RUN = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# the repair on extracted parasitics in the ECO stage
ECO_REPAIR_HOOK := tools/eco_repair.tcl

# equivalence: a word-level reference of the RTL without the scan outputs, and a job on the netlist
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --top $(DESIGN) --remove-port scan_out $(addprefix --blackbox ,$(MACROS)) \
    $(addprefix -G ,$(PARAMETERS)) $(addprefix --lib ,$(EQUIV_LIBS))
EQUIV_NETLIST = python3 tools/eqcheck/remove_ports.py
EQUIV_JOB = tools/eqcheck/placed.yaml
EQUIV_RUN = $(EQUIV_TOOL) --config

# equivalence of the folded RTL with a release's routed netlist, which no synthesis of this RTL wrote,
# so the job takes no stages as hints
FOLD_EQUIV_JOB = tools/eqcheck/fold.yaml

# equivalence of two bodies of one SRAM wrapper with the macro models in: one body at word level as the
# reference, the other lowered to Yosys's gate cells, compared register by register from any common start
WRAPPER_REFERENCE = $(SYNTH_TOOL) ref --top $(WRAPPER) $(addprefix --lib ,$(WRAPPER_LIBS))
WRAPPER_EQUIV_JOB = tools/eqcheck/wrapper.yaml

# a proved difference; the checker's other codes (no answer, a refused input) prove nothing
EQUIV_DIFFERENT := 1

# one line from a run's report: verdict, points compared, state bits, differences, time
EQUIV_SUMMARY = python3 tools/eqcheck/summary.py
