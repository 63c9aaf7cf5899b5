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
# $(call prove,LEVEL,NETLIST,WORDS)
prove = $(PYTHON) tools/equivalence.py --design designs/$(1).json --netlist $(2) --stages $(BUILD)/$(1)/synth_stages --out $(BUILD)/$(1)/eqcheck --restricted $(BUILD)/lib $(3)
