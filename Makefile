# the outline: release 1.3's (product), or the derivative's in a die 20% smaller (compact), which
# builds in a folder of its own and is signed off by configurations of its own
OUTLINE ?= product
ifeq ($(filter product compact,$(OUTLINE)),)
$(error OUTLINE is product or compact, not '$(OUTLINE)')
endif

# the speed grade: release 1.3's 115 MHz, or 125 MHz on the product's outline, which builds in a
# folder of its own and is signed off by configurations of its own. constraints/grade.tcl reads it
GRADE ?= 115
ifeq ($(filter 115 125,$(GRADE)),)
$(error GRADE is 115 or 125, not '$(GRADE)')
endif
ifeq ($(GRADE)-$(OUTLINE),125-compact)
$(error GRADE=125 builds on the product's outline only, not with OUTLINE=compact)
endif
export GRADE

VARIANT := $(if $(filter compact,$(OUTLINE)),compact,$(if $(filter 125,$(GRADE)),grade125))
BUILD := $(if $(VARIANT),build/$(VARIANT),build)
START_UTILIZATION := $(if $(filter product,$(OUTLINE)),0.52,0.65)
signoff_config = signoff/$(1)$(if $(filter compact,$(OUTLINE)),_compact)$(if $(filter 125,$(GRADE)),_125).toml
PYTHON ?= python3
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

STAGE := $(PYTHON) scripts/stage.py --build $(BUILD) --setting grade=$(GRADE)
SIGNOFF := signoff
SIGNOFF_CORES ?= 4

include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk
-include flow/eco.mk

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
PART_FILES := $(call design_files,ete_part)
TOP_FILES := $(call design_files,ete_top)

CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_LIBS := $(foreach corner,$(CORNERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib)
LIBS := $(foreach corner,$(CORNERS),$(BUILD)/lib/sg13g2_stdcell_$(corner).lib) $(BUILD)/lib/dont_use.txt

.PHONY: all cases lib synth-part synth-top synth bench bench-part bench-top bench-extra early early-part early-top \
        equiv-part scan-in-proof scan-in-proof-selftest check-withdrawn check-withdrawn-selftest ci ci-layout ci-layout-compact ci-layout-grade signoff signoff-part signoff-top release unit-cells power-breakdown compare-outlines compare-grades cell-classes fifo-model bank-model

all: synth

cases:
	$(PYTHON) model/gen_cases.py

# restricted library
lib:
	$(STAGE) --level lib --stage lib --inputs $(KIT_LIBS) --script scripts/restricted_lib.py \
	  --outputs $(LIBS) -- $(PYTHON) scripts/restricted_lib.py --out $(BUILD)/lib

# synthesis
synth: synth-part synth-top

synth-part: lib
	$(STAGE) --level ete_part --stage synth \
	  --inputs $(PART_FILES) $(LIBS) constraints/ete_part_func.sdc constraints/grade.tcl \
	  --script $(SYNTH_SCRIPT) --setting "$(SYNTH_VERSION)" \
	  --outputs $(BUILD)/ete_part/synth.v \
	  -- $(call synthesize,ete_part,sdc=constraints/ete_part_func.sdc reset=rst_n effort=high tries=4,$(PART_FILES))

# the partitions stay black boxes, since the outline is drawn from this netlist before any
# partition is placed
synth-top: lib
	$(STAGE) --level ete_top --stage synth \
	  --inputs $(TOP_FILES) $(LIBS) constraints/ete_top_func.sdc constraints/grade.tcl \
	  --script $(SYNTH_SCRIPT) --setting "$(SYNTH_VERSION)" \
	  --outputs $(BUILD)/ete_top/synth.v \
	  -- $(call synthesize,ete_top,sdc=constraints/ete_top_func.sdc reset=core_rst_n reset=up_rst_n blackbox=ete_part effort=high tries=4,$(TOP_FILES))

# equivalence of the partition netlist with its RTL, in functional mode
EQ_NETLIST ?= $(BUILD)/ete_part/synth.v

equiv-part: synth-part
	$(call prove,ete_part,$(EQ_NETLIST),--drop-output scan_out --hold scan_en=0)

# no register reads scan_in while scan_en is low: the RTL reads none of it, and the routed netlist
# with scan_en held low is equal to the RTL. The same proof must fail on a copy of that netlist in
# which scan_in[0] drives a register's functional input
SCAN_PROOF_NETLIST ?= $(BUILD)/ete_part/final.v
SCAN_PROOF := $(BUILD)/ete_part/scan_in_proof
SCAN_PROOF_WORDS := --drop-output scan_out --hold scan_en=0 --unread scan_in

scan-in-proof: synth-part
	$(call prove,ete_part,$(SCAN_PROOF_NETLIST),$(SCAN_PROOF_WORDS),$(SCAN_PROOF)/routed)

scan-in-proof-selftest: synth-part
	mkdir -p $(SCAN_PROOF)
	$(PYTHON) tests/cases/scan_in_functional.py $(SCAN_PROOF_NETLIST) $(SCAN_PROOF)/scan_in_functional.v
	$(call prove,ete_part,$(SCAN_PROOF)/scan_in_functional.v,$(SCAN_PROOF_WORDS),$(SCAN_PROOF)/bad) \
	  > $(SCAN_PROOF)/bad.txt 2>&1; status=$$?; tail -n 5 $(SCAN_PROOF)/bad.txt; \
	  test $$status -ne 0 || { echo "scan-in-proof-selftest: a netlist with scan_in in a register passed"; exit 1; }
	@echo "scan-in-proof-selftest: the netlist with scan_in[0] in a register failed, as it must"

# cells of each synthesized netlist by block, as the specification's cell count gives them
unit-cells: synth
	$(PYTHON) scripts/unit_cells.py --level ete_part $(BUILD)/ete_part/synth.v
	$(PYTHON) scripts/unit_cells.py --level ete_top $(BUILD)/ete_top/synth.v

# power by group and unit, and cells by class and unit, of each signed-off layout
power-breakdown:
	@mkdir -p $(BUILD)/power_breakdown
	@for level in ete_part ete_top; do \
	  $(PYTHON) scripts/power_breakdown.py --signoff $(BUILD)/signoff/$$level --netlist $(BUILD)/$$level/final.v \
	    --synth $(BUILD)/$$level/synth.v --lef $(CELL_LEFS) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef \
	    $(BUILD)/ete_part/ete_part.lef --json $(BUILD)/power_breakdown/$$level.json \
	    > $(BUILD)/power_breakdown/$$level.rst || exit 1; \
	  tail -n 3 $(BUILD)/power_breakdown/$$level.rst; \
	done

# the compact outline's figures beside the product's, and the 125 MHz grade's beside the product's,
# each from a finished build with its sign-off, checks and power breakdown
compare-outlines:
	@$(PYTHON) scripts/compare_builds.py --build "product=build" --build "compact=build/compact"

compare-grades:
	@$(PYTHON) scripts/compare_builds.py --build "115 MHz=build=115" --build "125 MHz=build/grade125=125"

# placed cells of each level's layout stages by the step that made them
CLASS_STAGES := 2_floorplan 4_gpl 5_dpl 6_cts 7_grt final

cell-classes:
	$(PYTHON) scripts/cell_classes.py $(CLASS_STAGES:%=$(BUILD)/ete_part/%.def)
	$(PYTHON) scripts/cell_classes.py $(CLASS_STAGES:%=$(BUILD)/ete_top/%.def)

# the uplink FIFO's clear handshake: random timing and an exhaustive search, each first seen to
# fail on the handshake that it replaced; FIFO_SEARCH_BITS=3 is the full search of make signoff
FIFO_SEARCH_BITS ?= 2

fifo-model:
	mkdir -p $(BUILD)
	$(PYTHON) model/fifo_clear_model.py --handshake old > $(BUILD)/fifo_model_old.txt; \
	  test $$? -eq 1 || { cat $(BUILD)/fifo_model_old.txt; echo "the random model passed the old handshake"; exit 1; }
	$(PYTHON) model/fifo_clear_search.py --handshake old --bits 2 > $(BUILD)/fifo_search_old.txt; \
	  test $$? -eq 1 || { cat $(BUILD)/fifo_search_old.txt; echo "the search passed the old handshake"; exit 1; }
	$(PYTHON) model/fifo_clear_model.py
	$(PYTHON) model/fifo_clear_search.py --bits $(FIFO_SEARCH_BITS)

# the straw table bank budget: an exhaustive search of the link FIFOs and banks, first seen to fail
# at a budget of n + 3, and the link streams of the cases against the budget, first seen to fail
# on a stream over it
bank-model:
	mkdir -p $(BUILD)
	$(PYTHON) model/bank_budget_search.py --slack 3 > $(BUILD)/bank_search_loose.txt; \
	  test $$? -eq 1 || { cat $(BUILD)/bank_search_loose.txt; echo "the search passed a budget of n + 3"; exit 1; }
	$(PYTHON) model/bank_budget_cases.py bank_budget_bad > $(BUILD)/bank_cases_bad.txt; \
	  test $$? -eq 1 || { cat $(BUILD)/bank_cases_bad.txt; echo "the case check passed a stream over the budget"; exit 1; }
	$(PYTHON) model/bank_budget_search.py
	$(PYTHON) model/bank_budget_cases.py

# the RTL against release 1.1's netlist at both levels, cycle by cycle, with each clock gate taken
# as its registers' load enable; release 1.1's RTL is synthesized from its commit. A reset is
# released by a register after a clock edge, so an edge at which a clear ends leaves its register
# cleared, where the gates' reset term would otherwise load it.
RELEASE_COMMIT := e714d9b
RELEASE_BUILD := $(BUILD)/release_1.1
GATING_WORDS := --gates-as-enables --edge-after-clear --drop-output scan_out --hold scan_en=0

.PHONY: release-synth gating-proof

release-synth: lib
	rm -rf $(RELEASE_BUILD)
	mkdir -p $(RELEASE_BUILD)/src $(RELEASE_BUILD)/ete_part $(RELEASE_BUILD)/ete_top
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_BUILD)/src
	$(call synthesize_into,ete_part,sdc=constraints/ete_part_func.sdc reset=rst_n,$(addprefix $(RELEASE_BUILD)/src/,$(PART_FILES)),$(RELEASE_BUILD)/ete_part)
	$(call synthesize_into,ete_top,sdc=constraints/ete_top_func.sdc reset=core_rst_n reset=up_rst_n blackbox=ete_part,$(addprefix $(RELEASE_BUILD)/src/,$(TOP_FILES)),$(RELEASE_BUILD)/ete_top)

gating-proof: release-synth
	$(call prove_into,ete_part,$(RELEASE_BUILD)/ete_part/synth.v,$(RELEASE_BUILD)/ete_part/synth_stages,$(BUILD)/gating_proof/ete_part,$(GATING_WORDS))
	$(call prove_into,ete_top,$(RELEASE_BUILD)/ete_top/synth.v,$(RELEASE_BUILD)/ete_top/synth_stages,$(BUILD)/gating_proof/ete_top,$(GATING_WORDS) --blackbox ete_part)

# testbench runs at both levels
bench: bench-part bench-top

bench-part: lib
	$(SIGNOFF) run $(call signoff_config,ete_part) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ete_part.bench

bench-top: lib
	$(SIGNOFF) run $(call signoff_config,ete_top) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ete_top.bench

# partition cases beyond the twelve runs that sign-off takes, since the partition bench runs one
# case a run; the runner is first seen to fail on a case that has no files
BENCH_EXTRA_PART := test=p_end_row_jump test=p_long_stall test=p_cluster test=p_row_wrap test=p_stale_head \
  test=p_quiet_gap test=p_stall_bound
bench_cases = $(PYTHON) scripts/bench_cases.py --design designs/$(1).json $(addprefix --model ,$(CHECK_MODELS)) \
  --simulator '$(SIM_BENCH)' --work $(BUILD)/bench_cases/$(1) $(2)

bench-extra:
	@$(call bench_cases,ete_part,test=no_such_case) > $(BUILD)/bench_cases_bad.txt; \
	  test $$? -eq 1 || { cat $(BUILD)/bench_cases_bad.txt; echo "bench-extra: a case without files passed"; exit 1; }
	@echo "bench-extra: a case without files failed, as it must"
	@$(call bench_cases,ete_part,$(BENCH_EXTRA_PART))

# constraints before routing; the partition on its placed DEF, the top on its netlist
CI_STAGE ?= 5_dpl
EARLY_PART ?= $(BUILD)/ete_part/$(CI_STAGE).def
EARLY_TOP ?= $(BUILD)/ete_top/synth.v

early: early-part early-top

early-part:
	$(SIGNOFF) run $(call signoff_config,ete_part) -j $(SIGNOFF_CORES) --early $(EARLY_PART)

early-top: synth-top
	$(SIGNOFF) run $(call signoff_config,ete_top) -j $(SIGNOFF_CORES) --early $(EARLY_TOP)

# withdrawn cells
WITHDRAWN_GDS := $(BUILD)/tests/withdrawn

check-withdrawn-selftest:
	mkdir -p $(WITHDRAWN_GDS)
	$(LAYOUT_PYTHON) tests/cases/withdrawn_gds.py $(WITHDRAWN_GDS)
	for bad in tests/cases/withdrawn_bad.v tests/cases/withdrawn_bad.def $(WITHDRAWN_GDS)/withdrawn_bad.gds; do \
	  $(LAYOUT_PYTHON) scripts/check_withdrawn.py $$bad > $(WITHDRAWN_GDS)/bad.txt; \
	  test $$? -eq 1 || { echo "withdrawn cell in $$bad not found"; exit 1; }; \
	  grep -q 'withdrawn cells: .*sg13g2_nand4_1' $(WITHDRAWN_GDS)/bad.txt || { cat $(WITHDRAWN_GDS)/bad.txt; exit 1; }; \
	  cat $(WITHDRAWN_GDS)/bad.txt; \
	done
	$(LAYOUT_PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn_empty.v > $(WITHDRAWN_GDS)/empty.txt; \
	  test $$? -eq 2 || { echo "an input without cells passed"; exit 1; }; \
	  cat $(WITHDRAWN_GDS)/empty.txt
	$(LAYOUT_PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn_good.v $(WITHDRAWN_GDS)/withdrawn_good.gds

FINAL_VIEWS := $(foreach level,ete_part ete_top,$(BUILD)/$(level)/synth.v $(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.gds)

check-withdrawn:
	$(LAYOUT_PYTHON) scripts/check_withdrawn.py $(FINAL_VIEWS)

# continuous integration: the benches of both levels run beside the layout part, in which the
# partition is placed through legalization, which the floorplan check reads, and its last
# netlist is proved against the RTL. The compact outline's partition and the 125 MHz grade's
# are placed beside the product's, each held to its own settings and constraints
ci:
	$(MAKE) check-withdrawn-selftest
	$(MAKE) lib
	$(MAKE) -j 5 --output-sync=target bench-part bench-top bench-extra ci-layout ci-layout-compact ci-layout-grade fifo-model bank-model

ci-layout-compact:
	$(MAKE) OUTLINE=compact dpl-part
	$(MAKE) OUTLINE=compact early-part
	$(MAKE) OUTLINE=compact check-plan-part

ci-layout-grade:
	$(MAKE) GRADE=125 dpl-part
	$(MAKE) GRADE=125 early-part
	$(MAKE) GRADE=125 check-plan-part

ci-layout:
	$(MAKE) dpl-part
	$(MAKE) equiv-part EQ_NETLIST=$(BUILD)/ete_part/$(CI_STAGE).v
	$(MAKE) synth-top
	$(LAYOUT_PYTHON) scripts/check_withdrawn.py $(BUILD)/ete_part/synth.v $(BUILD)/ete_part/$(CI_STAGE).def $(BUILD)/ete_top/synth.v
	$(MAKE) early
	$(MAKE) check-plan

# sign-off of every level, the partition first, since the top takes its views, and the
# hand-off views of both levels
signoff: views signoff-part signoff-top checks port-budgets
	$(MAKE) throughput
	$(MAKE) scan-in-proof
	$(MAKE) handoff-timing
	$(MAKE) fifo-model FIFO_SEARCH_BITS=3
	$(MAKE) bank-model

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

signoff-part: final-part
	$(SIGNOFF) run $(call signoff_config,ete_part) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ete_part $(SIGNOFF_FLAGS)

signoff-top: signoff-part final-top
	$(SIGNOFF) run $(call signoff_config,ete_top) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ete_top $(SIGNOFF_FLAGS)

# the release bars at both levels, on the build that make signoff left
release:
	$(SIGNOFF) run $(call signoff_config,ete_part) -j $(SIGNOFF_CORES) --release --out $(BUILD)/signoff/ete_part.release
	$(SIGNOFF) run $(call signoff_config,ete_top) -j $(SIGNOFF_CORES) --release --out $(BUILD)/signoff/ete_top.release
