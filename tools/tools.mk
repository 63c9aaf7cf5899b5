# tool commands, which the rest of the repository reaches through these variables

SYNTH := gatesyn
PNR := laypnr
SIM := poppy

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -n 1)

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
# $(call synthesize,LEVEL,WORDS,FILES)
synthesize = $(SYNTH) --run-record $(BUILD)/$(1)/synth.run.json $(SYNTH_SCRIPT) top=$(1) out=$(BUILD)/$(1) restricted=$(BUILD)/lib $(2) -- $(3)

# equivalence of a netlist with the RTL, through the reference writer of synthesis and eqcheck
# $(call prove,LEVEL,NETLIST,WORDS[,FOLDER])
prove = $(PYTHON) tools/equivalence.py --design designs/$(1).json --netlist $(2) --stages $(BUILD)/$(1)/synth_stages \
  --out $(or $(4),$(BUILD)/$(1)/eqcheck) --restricted $(BUILD)/lib $(3)

# netlist simulation in four states from X, with the kit's cell models and no timing; the
# project's own checks fill in {files} and {top}
SIM_THREADS ?= 4
SIM_NETLIST = $(SIM) sim -nospecify +define+FUNCTIONAL --threads $(SIM_THREADS) -f {files} --top {top}

# a testbench run on the RTL in four states, with the kit's models of the wrapped cells
SIM_BENCH = $(SIM) sim --threads $(SIM_THREADS) -f {files} --top {top}

# the router's tree builder spends skew on timing unless a limit bounds it
PNR_CTS_OPTIONS := -max_skew 0.3

# the router's hold repair also pads ends that already meet the hold margin, unless it is
# told to keep nothing in hand there
PNR_HOLD_OPTIONS := -hold_missed_only

# on global routes the router's setup repair resizes and buffers paths that already meet,
# unless it is cut to the steps that change the cells of failing paths
PNR_FAILING_ONLY_OPTIONS := -few_cells

# a setup repair that changes the sizes of cells alone
PNR_SIZE_ONLY_OPTIONS := -sequence size

# synthesis of a level into a folder of its own, as a functional ECO's new netlist
# $(call synthesize_into,LEVEL,WORDS,FILES,FOLDER)
synthesize_into = $(SYNTH) --run-record $(4)/synth.run.json $(SYNTH_SCRIPT) top=$(1) out=$(4) restricted=$(BUILD)/lib $(2) -- $(3)

# register-by-register comparison of two netlists of one level through eqcheck, as a command
# with {golden}, {candidate} and {out} for the ECO plan
# $(call compare_netlists,TOP,LIBERTY,CLOCKS,WORDS)
compare_netlists = $(PYTHON) tools/compare_netlists.py --golden {golden} --candidate {candidate} --out {out} \
  --top $(1) $(addprefix --lib ,$(2)) $(addprefix --clock ,$(3)) $(4)

# equivalence of the RTL with a netlist of another synthesis run, with its stages, into a folder
# of its own
# $(call prove_into,LEVEL,NETLIST,STAGES,FOLDER,WORDS)
prove_into = $(PYTHON) tools/equivalence.py --design designs/$(1).json --netlist $(2) --stages $(3) --out $(4) --restricted $(BUILD)/lib $(5)
