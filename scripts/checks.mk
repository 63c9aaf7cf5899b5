CHECKS = $(BUILD)/checks
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_LEVELS := ete_part ete_top
CHECK_MODES := func shift capture
FLAT_MODES := $(CHECK_MODES)
CHECK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800

CHECK_MODELS = $(addprefix $(CHECK_KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
  $(addprefix $(CHECK_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_512x16_c2_bm_bist.v)
CHECK_LEFS = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
CHECK_PART_LEF = $(BUILD)/ete_part/ete_part.lef
CHECK_LEF_WORDS = $(addprefix --lef ,$(CHECK_LEFS))

OWN_CHECKS = scan-shift four-state flat-timing edge-timing clock-tree channels hold-buffers utilization grid-em final-withdrawn

.PHONY: checks checks-selftest antenna-strict $(addprefix check-,$(OWN_CHECKS))

# every check in turn, each to its own report, and their result lines in the summary
checks:
	@mkdir -p $(CHECKS)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check > $(CHECKS)/$$check.txt 2>&1 || failed="$$failed $$check"; \
	done; \
	{ \
	  for check in $(OWN_CHECKS); do \
	    grep -E '^[a-z_]+( [^:]*)?: (PASS|FAIL|ERROR)' $(CHECKS)/$$check.txt \
	      || echo "$$check: ERROR, no result line in $(CHECKS)/$$check.txt"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "checks: FAIL,$$failed"; else echo "checks: PASS, $(words $(OWN_CHECKS)) checks"; fi; \
	} > $(CHECKS)/summary.txt; \
	cat $(CHECKS)/summary.txt; \
	test -z "$$failed"

# netlist simulations of each level, the top with the partitions' own netlist
# $(call simulation_check,CHECK,LEVEL,NETLIST,WORK)
simulation_check = $(PYTHON) scripts/check_$(1).py --level $(2) --netlist $(3) \
  $$(test $(2) = ete_top && echo --part-netlist $(BUILD)/ete_part/final.v) $(addprefix --model ,$(CHECK_MODELS)) \
  --simulator '$(SIM_NETLIST)' --work $(4) --timeout $(CHECK_TIMEOUT)

check-scan-shift:
	@worst=0; for level in $(CHECK_LEVELS); do \
	  $(call simulation_check,scan_shift,$$level,$(BUILD)/$$level/final.v,$(CHECKS)/scan_shift/$$level); \
	  status=$$?; test $$status -le $$worst || worst=$$status; \
	done; exit $$worst

check-four-state:
	@worst=0; for level in $(CHECK_LEVELS); do \
	  $(call simulation_check,four_state,$$level,$(BUILD)/$$level/final.v,$(CHECKS)/four_state/$$level); \
	  status=$$?; test $$status -le $$worst || worst=$$status; \
	done; exit $$worst

# one timing session of the flat hierarchy, of which only the result line is shown
# $(call timing_session,CHECK,LOG,ENVIRONMENT)
timing_session = env CHECK_BUILD=$(BUILD) CHECK_KIT=$(CHECK_KIT) CHECK_LIB_DIR=$(BUILD)/lib CHECK_THREADS=$(CHECK_THREADS) \
  $(3) timeout $(CHECK_TIMEOUT) $(PNR) -exit scripts/check_$(1).tcl > $(2) 2>&1; status=$$?; \
  grep -E '^$(1) [^:]*: (PASS|FAIL|ERROR)' $(2) || { echo "$(1): ERROR, no result in $(2) (exit $$status)"; status=2; }; \
  test $$status -le 1 || status=2

# the hand-off constraints, whose port budgets count from the top's own registers as the chip
# takes them, where the flat design's mean clock arrival would include the partitions
check-flat-timing:
	@mkdir -p $(CHECKS)/flat_timing
	@worst=0; for mode in $(FLAT_MODES); do for corner in $(CHECK_CORNERS); do \
	  $(call timing_session,flat_timing,$(CHECKS)/flat_timing/$$mode.$$corner.log,CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_SDC=$(TOP)/views/ete_top_$$mode.sdc CHECK_REPORT=$(CHECKS)/flat_timing/$$mode.$$corner.rpt); \
	  test $$status -le $$worst || worst=$$status; \
	done; done; exit $$worst

# the paths across every partition edge, timed as sign-off times the top, with the partitions'
# models, and flat, each in a session of its own, and compared pair by pair. OpenSTA times both,
# as sign-off does, because the router's timer counts an output budget from the early arrival
# at its reference register
EDGE_TIMING = $(CHECKS)/edge_timing
EDGE_TIMER ?= sta -no_splash -exit
# the models are timed in OpenROAD, as sign-off times the top, because the port budgets' reference
# register is chosen among the clock sinks, which leave out the blocks of the database there and
# count the partition models' clock pins in the plain timer
EDGE_MODEL_TIMER ?= openroad -no_splash -exit
# the specification's figure (Sizes and budgets, Edge timing)
EDGE_TOLERANCE_PS := 60
EDGE_REPRODUCTION_PS := 5

# $(call edge_session,STEM,MODE,CORNER,SDC,VIEW)
edge_session = env CHECK_BUILD=$(BUILD) CHECK_KIT=$(CHECK_KIT) CHECK_LIB_DIR=$(BUILD)/lib CHECK_THREADS=$(CHECK_THREADS) \
  CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(4) CHECK_VIEW=$(5) CHECK_TABLE=$(1).$(5).tsv \
  CHECK_LEFS="$(CHECK_LEFS) $(CHECK_PART_LEF)" \
  timeout $(CHECK_TIMEOUT) $$(test $(5) = models && echo "$(EDGE_MODEL_TIMER)" || echo "$(EDGE_TIMER)") scripts/edge_paths.tcl > $(1).$(5).log 2>&1 \
  || { grep -h '^edge_paths [^:]*: ERROR' $(1).$(5).log || echo "edge_paths $(2) $(3) $(5): ERROR, no result in $(1).$(5).log"; }

# $(call edge_compare,STEM,MODE,CORNER,SDC,TOLERANCE)
edge_compare = $(PYTHON) scripts/check_edge_timing.py --label "$(2) $(3)" --models $(1).models.tsv --flat $(1).flat.tsv \
  --signoff-table $(BUILD)/signoff/ete_top/timing/$(2)/$(3)/sta.tsv \
  --signed $(BUILD)/signoff/ete_top/report.json $(BUILD)/ete_part/ete_part_$(3).lib \
  --signed $(BUILD)/signoff/ete_top/report.json $(BUILD)/ete_top/final.def \
  --signed $(BUILD)/signoff/ete_top/report.json $(4) \
  --signed $(BUILD)/signoff/ete_part/report.json $(BUILD)/ete_part/final.def \
  --tolerance-ps $(5) --reproduction-ps $(EDGE_REPRODUCTION_PS) --pairs $(1).pairs.tsv > $(1).txt 2>&1; status=$$?; \
  cat $(1).txt; grep -qE '^edge_timing [^:]*: (PASS|FAIL|ERROR)' $(1).txt || { echo "edge_timing $(2) $(3): ERROR, no result"; status=2; }; \
  test $$status -le 1 || status=2

check-edge-timing:
	@mkdir -p $(EDGE_TIMING)
	@worst=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  stem=$(EDGE_TIMING)/$$mode.$$corner; rm -f $$stem.models.tsv $$stem.flat.tsv; \
	  for view in models flat; do \
	    $(call edge_session,$$stem,$$mode,$$corner,constraints/ete_top_$$mode.sdc,$$view); \
	  done; \
	  $(call edge_compare,$$stem,$$mode,$$corner,constraints/ete_top_$$mode.sdc,$(EDGE_TOLERANCE_PS)); \
	  test $$status -le $$worst || worst=$$status; \
	done; done; exit $$worst

check-clock-tree:
	@mkdir -p $(CHECKS)/clock_tree
	@worst=0; for corner in $(CHECK_CORNERS); do \
	  $(call timing_session,clock_tree,$(CHECKS)/clock_tree/$$corner.log,CHECK_CORNER=$$corner \
	    CHECK_SDC=constraints/ete_top_func.sdc); \
	  test $$status -le $$worst || worst=$$status; \
	done; exit $$worst

check-channels:
	@$(PYTHON) scripts/check_channels.py --def $(BUILD)/ete_top/final.def --lef $(CHECK_PART_LEF)

check-hold-buffers:
	@worst=0; for level in $(CHECK_LEVELS); do \
	  $(PYTHON) scripts/check_hold_buffers.py --level $$level --def $(BUILD)/$$level/final.def $(CHECK_LEF_WORDS) \
	    $$(test $$level = ete_top && echo --lef $(CHECK_PART_LEF)); \
	  status=$$?; test $$status -le $$worst || worst=$$status; \
	done; exit $$worst

check-utilization:
	@worst=0; for level in $(CHECK_LEVELS); do \
	  $(PYTHON) scripts/check_utilization.py --level $$level --def $(BUILD)/$$level/final.def --start $(START_UTILIZATION) $(CHECK_LEF_WORDS) \
	    $$(test $$level = ete_top && echo --lef $(CHECK_PART_LEF)); \
	  status=$$?; test $$status -le $$worst || worst=$$status; \
	done; exit $$worst

# the currents that sign-off's drop analysis leaves for each supply net
check-grid-em:
	@worst=0; for level in $(CHECK_LEVELS); do \
	  $(PYTHON) scripts/check_grid_em.py --level $$level --def $(BUILD)/$$level/final.def $(CHECK_LEF_WORDS) \
	    $$(test $$level = ete_top && echo --lef $(CHECK_PART_LEF)) \
	    --current VDD=$(BUILD)/signoff/$$level/ir/VDD.current.csv --current VSS=$(BUILD)/signoff/$$level/ir/VSS.current.csv \
	    --newer-than $(BUILD)/$$level/final.def; \
	  status=$$?; test $$status -le $$worst || worst=$$status; \
	done; exit $$worst

check-final-withdrawn:
	@$(LAYOUT_PYTHON) scripts/check_withdrawn.py $(FINAL_VIEWS) $(BUILD)/ete_part/final.v $(BUILD)/ete_top/final.v; \
	status=$$?; \
	case $$status in \
	  0) echo "withdrawn: PASS, no withdrawn cell in the final netlists, DEFs and GDS of both levels";; \
	  1) echo "withdrawn: FAIL, withdrawn cells in a final view";; \
	  *) echo "withdrawn: ERROR, a final view could not be read";; \
	esac; \
	exit $$status

# every check once on a bad input, which must fail with the given status and message
SELFTEST = $(CHECKS)/selftest

# $(call expect_failure,STATUS,PATTERN,REPORT,COMMAND)
expect_failure = ( $(4) ) > $(3) 2>&1; status=$$?; cat $(3); \
  test $$status -eq $(1) || { echo "selftest: $(3): expected exit $(1), got $$status"; exit 1; }; \
  grep -qE '$(2)' $(3) || { echo "selftest: $(3): no line matches '$(2)'"; exit 1; }

checks-selftest:
	@mkdir -p $(SELFTEST)
# small partitions of four chains, intact and with a cut link, a swapped flop input or a flop left out
	@$(PYTHON) tests/cases/owncheck_scan_cases.py $(SELFTEST)/scan
	@$(call simulation_check,scan_shift,ete_part,$(SELFTEST)/scan/owncheck_scan_good.v,$(SELFTEST)/scan/good) \
	  > $(SELFTEST)/scan_good.txt 2>&1 || { cat $(SELFTEST)/scan_good.txt; echo "selftest: the intact chains fail"; exit 1; }
	@$(call expect_failure,1,FAIL chain 2,$(SELFTEST)/scan_cut.txt,\
	  $(call simulation_check,scan_shift,ete_part,$(SELFTEST)/scan/owncheck_scan_cut.v,$(SELFTEST)/scan/cut))
	@$(call expect_failure,1,FAIL chain 1,$(SELFTEST)/scan_swap.txt,\
	  $(call simulation_check,scan_shift,ete_part,$(SELFTEST)/scan/owncheck_scan_swap.v,$(SELFTEST)/scan/swap))
	@$(call expect_failure,1,the chains hold 11 flops,$(SELFTEST)/scan_bypass.txt,\
	  $(call simulation_check,scan_shift,ete_part,$(SELFTEST)/scan/owncheck_scan_bypass.v,$(SELFTEST)/scan/bypass))
# the final partition netlist with the reset of one control flop tied off
	@$(PYTHON) tests/cases/owncheck_reset_tieoff.py $(BUILD)/ete_part/final.v $(SELFTEST)/four_state_bad.v u_order.bound_valid
	@$(call expect_failure,1,FAIL u_order.bound_valid.*unknown in reset,$(SELFTEST)/four_state.txt,\
	  $(call simulation_check,four_state,ete_part,$(SELFTEST)/four_state_bad.v,$(SELFTEST)/four_state))
	@$(call expect_failure,1,flat_timing func slow_1p08V_125C: FAIL. setup -,$(SELFTEST)/flat_timing.txt,\
	  $(call timing_session,flat_timing,$(SELFTEST)/flat_timing.log,CHECK_MODE=func CHECK_CORNER=slow_1p08V_125C \
	    CHECK_SDC=tests/cases/owncheck_flat_timing_cut.sdc CHECK_REPORT=$(SELFTEST)/flat_timing.rpt); exit $$status)
# the same build with one logic net left out of the top's sign-off parasitics
	@rm -rf $(SELFTEST)/unannotated
	@mkdir -p $(SELFTEST)/unannotated/ete_part $(SELFTEST)/unannotated/ete_top \
	  $(SELFTEST)/unannotated/signoff/ete_part/parasitics $(SELFTEST)/unannotated/signoff/ete_top/parasitics
	@for level in ete_part ete_top; do ln -s $(abspath $(BUILD))/$$level/final.v $(SELFTEST)/unannotated/$$level/final.v; done
	@ln -s $(abspath $(BUILD))/signoff/ete_part/parasitics/slow_1p08V_125C.spef $(SELFTEST)/unannotated/signoff/ete_part/parasitics/
	@$(PYTHON) tests/cases/owncheck_spef_drop.py $(BUILD)/signoff/ete_top/parasitics/slow_1p08V_125C.spef \
	  $(SELFTEST)/unannotated/signoff/ete_top/parasitics/slow_1p08V_125C.spef
	@$(call expect_failure,2,flat_timing func slow_1p08V_125C: ERROR. 1 loaded drivers have no parasitics,$(SELFTEST)/unannotated.txt,\
	  $(call timing_session,flat_timing,$(SELFTEST)/unannotated.log,CHECK_BUILD=$(SELFTEST)/unannotated CHECK_MODE=func \
	    CHECK_CORNER=slow_1p08V_125C CHECK_SDC=$(TOP)/views/ete_top_func.sdc CHECK_REPORT=$(SELFTEST)/unannotated.rpt); exit $$status)
	@$(call expect_failure,1,insertion [0-9.]+ ns over 1.00,$(SELFTEST)/clock_tree.txt,\
	  $(call timing_session,clock_tree,$(SELFTEST)/clock_tree.log,CHECK_CORNER=fast_1p32V_m40C \
	    CHECK_SDC=constraints/ete_top_func.sdc CHECK_LIMITS=tests/cases/owncheck_clock_tree_limits.tcl); exit $$status)
	@$(call expect_failure,1,64.80 um against at most 40,$(SELFTEST)/channels.txt,\
	  $(PYTHON) scripts/check_channels.py --def tests/cases/owncheck_channels_moved.def --lef tests/cases/owncheck_channels_block.lef)
	@$(call expect_failure,1,hold_buffers ete_part: FAIL,$(SELFTEST)/hold_buffers.txt,\
	  $(PYTHON) scripts/check_hold_buffers.py --level ete_part --def tests/cases/owncheck_hold_buffers.def $(CHECK_LEF_WORDS))
# the hold buffer case has no rows, so utilization has no placement area
	@$(call expect_failure,2,has no rows,$(SELFTEST)/utilization.txt,\
	  $(PYTHON) scripts/check_utilization.py --level ete_part --def tests/cases/owncheck_hold_buffers.def --start $(START_UTILIZATION) $(CHECK_LEF_WORDS))
	@$(call expect_failure,2,ERROR,$(SELFTEST)/utilization_missing.txt,\
	  $(PYTHON) scripts/check_utilization.py --level ete_part --def $(SELFTEST)/missing.def --start $(START_UTILIZATION) $(CHECK_LEF_WORDS))
	@$(call expect_failure,1,2 segments or vias over their limit,$(SELFTEST)/grid_em.txt,\
	  $(PYTHON) scripts/check_grid_em.py --level ete_part --def tests/cases/owncheck_grid_em.def $(CHECK_LEF_WORDS) \
	    --current VDD=tests/cases/owncheck_grid_em.current.csv)
	@$(call expect_failure,1,1 segments or vias over their limit,$(SELFTEST)/grid_em_cells.txt,\
	  $(PYTHON) scripts/check_grid_em.py --level ete_part --def tests/cases/owncheck_grid_em.cells.def $(CHECK_LEF_WORDS) \
	    --current VDD=tests/cases/owncheck_grid_em.cells.current.csv)
	@$(call expect_failure,2,segments lie on no wire,$(SELFTEST)/grid_em_stray.txt,\
	  $(PYTHON) scripts/check_grid_em.py --level ete_part --def tests/cases/owncheck_grid_em.def $(CHECK_LEF_WORDS) \
	    --current VDD=tests/cases/owncheck_grid_em.stray.current.csv)
	@$(MAKE) --no-print-directory check-withdrawn-selftest
	@$(MAKE) --no-print-directory port-budgets-selftest
	@$(MAKE) --no-print-directory edge-timing-selftest
	@$(MAKE) --no-print-directory views-selftest
# a marker database with one antenna marker
	@$(call expect_failure,1,FAIL. 1 markers,$(SELFTEST)/antenna_strict.txt,\
	  $(PYTHON) scripts/antenna_markers.py --level ete_top tests/cases/antenna_strict_bad.lyrdb)
	@$(MAKE) --no-print-directory scan-in-proof-selftest
# a workload run too slow for the bar, and one whose cycle count is missing
	@$(call expect_failure,1,throughput: FAIL,$(SELFTEST)/throughput_slow.txt,\
	  $(call throughput_check,tests/cases/throughput_slow.log))
	@$(call expect_failure,2,throughput: ERROR,$(SELFTEST)/throughput_cut.txt,\
	  $(call throughput_check,tests/cases/throughput_cut.log))
	@echo "checks-selftest: every check failed on its bad input, as it must"

# both views of the functional mode at the slow corner without the early cell derate, which the
# models keep in their check tables, so the partitions' inputs must fail; then a table with a line
# cut short and a missing table must stop the comparison
.PHONY: edge-timing-selftest

edge-timing-selftest:
	@mkdir -p $(SELFTEST)/edge
	@for view in models flat; do \
	  $(call edge_session,$(SELFTEST)/edge/cut,func,slow_1p08V_125C,tests/cases/owncheck_edge_timing_cut.sdc,$$view); \
	done
	@$(call expect_failure,1,edge_timing func slow_1p08V_125C: FAIL,$(SELFTEST)/edge_timing.txt,\
	  $(call edge_compare,$(SELFTEST)/edge/cut,func,slow_1p08V_125C,constraints/ete_top_func.sdc,$(EDGE_TOLERANCE_PS)); exit $$status)
	@grep -qE '^  (max|min) u_part[0-9]/hit_data\[[0-9]+\] flat' $(SELFTEST)/edge_timing.txt \
	  || { echo "selftest: no partition input was named"; exit 1; }
	@{ cat $(SELFTEST)/edge/cut.models.tsv; echo "input max u_part0/hit_data[0]"; } > $(SELFTEST)/edge/short.models.tsv
	@cp $(SELFTEST)/edge/cut.flat.tsv $(SELFTEST)/edge/short.flat.tsv
	@$(call expect_failure,2,unread line,$(SELFTEST)/edge_timing_short.txt,\
	  $(call edge_compare,$(SELFTEST)/edge/short,func,slow_1p08V_125C,constraints/ete_top_func.sdc,$(EDGE_TOLERANCE_PS)); exit $$status)
	@$(call expect_failure,2,ERROR,$(SELFTEST)/edge_timing_missing.txt,\
	  $(call edge_compare,$(SELFTEST)/edge/missing,func,slow_1p08V_125C,constraints/ete_top_func.sdc,$(EDGE_TOLERANCE_PS)); exit $$status)
	@echo "edge-timing-selftest: the cut derate failed, and the cut and missing tables stopped the check, as they must"

# outside delay that the routed top takes at each partition port group, counted as the partition's
# budgets are, against those budgets with the specification's margins, and the flat slack through
# every group, each mode and corner to its own report, and one table of the groups
PORT_BUDGETS = $(CHECKS)/port_budgets
PORT_SETUP_MARGIN := 0.05
PORT_HOLD_MARGIN := 0.05

# the partition's constraints of a mode written back with every budget a number
# $(call port_budget_sdc,WRITTEN,MODE,SDC)
port_budget_sdc = env CHECK_BUILD=$(BUILD) CHECK_KIT=$(CHECK_KIT) CHECK_LIB_DIR=$(BUILD)/lib CHECK_MODE=$(2) \
  CHECK_PART_SDC=$(3) CHECK_WRITTEN=$(1) timeout $(CHECK_TIMEOUT) $(PNR) -exit scripts/port_budget_sdc.tcl > $(1).log 2>&1 \
  || { cat $(1).log; echo "port_budgets $(2): ERROR, $(3) was not written back"; false; }

# the specification's budgets by group, of the speed grade's table, with the partition's constraints
# as written back and its sign-off configuration held to them
PORT_BUDGET_SECTION := $(if $(filter 125,$(GRADE)),Port budgets at 125 MHz,Port budgets)
# $(call port_budget_spec,SPECIFICATION,BUDGETS,SDCS,CONFIGURATIONS[,SECTION])
port_budget_spec = $(PYTHON) scripts/port_budget_table.py budgets --spec $(1) --section "$(or $(5),Port budgets)" --out $(2) \
  --sdc $(3) --toml $(4)

# $(call port_budget_session,STEM,MODE,CORNER,TOP SDC,WRITTEN[,BUDGETS])
port_budget_session = $(call timing_session,port_budgets,$(1).log,CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(4) \
  CHECK_WRITTEN=$(5) CHECK_BUDGETS=$(or $(6),$(PORT_BUDGETS)/budgets.tsv) CHECK_REPORT=$(1).rpt CHECK_TABLE=$(1).tsv \
  CHECK_SETUP_MARGIN=$(PORT_SETUP_MARGIN) CHECK_HOLD_MARGIN=$(PORT_HOLD_MARGIN))

.PHONY: port-budgets port-budgets-selftest

port-budgets:
	@rm -rf $(PORT_BUDGETS)
	@mkdir -p $(PORT_BUDGETS)
	@worst=0; \
	for mode in $(CHECK_MODES); do \
	  $(call port_budget_sdc,$(PORT_BUDGETS)/$$mode.part.sdc,$$mode,constraints/ete_part_$$mode.sdc) || exit 2; \
	done; \
	$(call port_budget_spec,doc/specification.rst,$(PORT_BUDGETS)/budgets.tsv,\
	  $(foreach mode,$(CHECK_MODES),$(PORT_BUDGETS)/$(mode).part.sdc),$(call signoff_config,ete_part),$(PORT_BUDGET_SECTION)) \
	  > $(PORT_BUDGETS)/budgets.log; worst=$$?; \
	test -s $(PORT_BUDGETS)/budgets.tsv || { cat $(PORT_BUDGETS)/budgets.log; exit 2; }; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    { $(call port_budget_session,$(PORT_BUDGETS)/$$mode.$$corner,$$mode,$$corner,constraints/ete_top_$$mode.sdc,$(PORT_BUDGETS)/$$mode.part.sdc); } > /dev/null; \
	    test $$status -le $$worst || worst=$$status; \
	  done; \
	done; \
	{ \
	  cat $(PORT_BUDGETS)/budgets.log; \
	  echo; \
	  grep -h '^port_budget ' $(PORT_BUDGETS)/*.log; \
	  echo; \
	  $(PYTHON) scripts/port_budget_table.py table --folder $(PORT_BUDGETS) --modes $(CHECK_MODES) --corners $(CHECK_CORNERS) \
	    --setup-corner $(firstword $(CHECK_CORNERS)) --rst $(PORT_BUDGETS)/table.rst \
	    --source "$(realpath $(BUILD)) at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD -- constraints scripts 2>/dev/null || echo ' with changes')" \
	    || echo "port_budget_table: ERROR, no table of the port groups"; \
	  echo; \
	  for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	    grep -hE '^port_budgets [^:]*: (PASS|FAIL|ERROR)' $(PORT_BUDGETS)/$$mode.$$corner.log 2>/dev/null \
	      || echo "port_budgets $$mode $$corner: ERROR, no result in $(PORT_BUDGETS)/$$mode.$$corner.log"; \
	  done; done; \
	} > $(PORT_BUDGETS)/summary.txt; \
	cat $(PORT_BUDGETS)/summary.txt; \
	grep -q '^port_budget_table: ERROR' $(PORT_BUDGETS)/summary.txt && worst=2; \
	exit $$worst

# a partition constraint file and the sign-off configuration that drift from the specification's
# budgets; a budget table with hit_ready's -max cut below its routed departure and the hit bus's
# -min raised above the earliest arrival; constraints that differ from the specification; then the
# wires through the top's gates held to a bound that each exceeds
port-budgets-selftest:
	@mkdir -p $(SELFTEST)
	@$(call expect_failure,1,port_budget_spec: FAIL. .*owncheck_port_budget_moved.sdc gives hit_ready -max 6.7. the specification 6.6,\
	  $(SELFTEST)/port_budgets_moved.txt,$(call port_budget_spec,doc/specification.rst,$(SELFTEST)/port_budgets_moved.tsv,\
	  tests/cases/owncheck_port_budget_moved.sdc,signoff/ete_part.toml))
	@$(call port_budget_sdc,$(SELFTEST)/port_budgets_func.part.sdc,func,constraints/ete_part_func.sdc)
	@$(call port_budget_spec,doc/specification.rst,$(SELFTEST)/port_budgets.tsv,$(SELFTEST)/port_budgets_func.part.sdc,\
	  $(call signoff_config,ete_part),$(PORT_BUDGET_SECTION)) \
	  > $(SELFTEST)/port_budgets_spec.txt || { cat $(SELFTEST)/port_budgets_spec.txt; exit 1; }
	@$(call port_budget_spec,tests/cases/owncheck_port_budget_spec.rst,$(SELFTEST)/port_budgets_cut.tsv,,) \
	  > $(SELFTEST)/port_budgets_cut_spec.txt || { cat $(SELFTEST)/port_budgets_cut_spec.txt; exit 1; }
	@$(call expect_failure,1,port_budgets func fast_1p32V_m40C: FAIL. .*hit hold budget 0.500 ns leaves -,$(SELFTEST)/port_budgets_cut_fast.txt,\
	  $(call port_budget_session,$(SELFTEST)/port_budgets_cut_fast,func,fast_1p32V_m40C,constraints/ete_top_func.sdc,$(SELFTEST)/port_budgets_func.part.sdc,$(SELFTEST)/port_budgets_cut.tsv); exit $$status)
	@$(call expect_failure,1,port_budgets func slow_1p08V_125C: FAIL. .*hit_ready setup budget 1.000 ns leaves -,$(SELFTEST)/port_budgets_cut.txt,\
	  $(call port_budget_session,$(SELFTEST)/port_budgets_cut,func,slow_1p08V_125C,constraints/ete_top_func.sdc,$(SELFTEST)/port_budgets_func.part.sdc,$(SELFTEST)/port_budgets_cut.tsv); exit $$status)
	@$(call port_budget_sdc,$(SELFTEST)/port_budgets_drift.part.sdc,func,tests/cases/owncheck_port_budget_cut.sdc)
	@$(call expect_failure,1,port_budgets func slow_1p08V_125C: FAIL. .*the constraints give hit_ready -max 1.0000 ns. the specification 6.600 ns,\
	  $(SELFTEST)/port_budgets_drift.txt,\
	  $(call port_budget_session,$(SELFTEST)/port_budgets_drift,func,slow_1p08V_125C,constraints/ete_top_func.sdc,$(SELFTEST)/port_budgets_drift.part.sdc,$(SELFTEST)/port_budgets.tsv); exit $$status)
	@$(call expect_failure,1,port_budgets func slow_1p08V_125C: FAIL. .*flat slack setup -,$(SELFTEST)/port_budgets_wires.txt,\
	  $(call port_budget_session,$(SELFTEST)/port_budgets_wires,func,slow_1p08V_125C,tests/cases/owncheck_port_wire_cut.sdc,$(SELFTEST)/port_budgets_func.part.sdc,$(SELFTEST)/port_budgets.tsv); exit $$status)
	@for group in hit_ready result res_ready; do \
	  grep -E '^port_budgets func slow_1p08V_125C: FAIL' $(SELFTEST)/port_budgets_wires.log | grep -q "$$group flat slack setup -" \
	    || { echo "selftest: $$group did not fail its cut bound"; exit 1; }; \
	done
	@echo "port-budgets-selftest: the drifted files, the cut budgets and the cut wires failed, as they must"

# the kit's antenna deck made strict: a diode counts only where it protects the gate's own net,
# not where only a higher metal joins it, so that the antenna cells beside the partitions' pins
# are judged. The deck writes no ratio, so every marker fails
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_LEVELS ?= ete_top ete_part

antenna-strict:
	@mkdir -p $(CHECKS)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(CHECKS)/antenna_strict.drc
	@grep -q '"d" => diode, var =>' $(CHECKS)/antenna_strict.drc && grep -q "put('has_diode', 0)" $(CHECKS)/antenna_strict.drc \
	  && grep -q 'area(d) > 0.16 ? 0 : area' $(CHECKS)/antenna_strict.drc \
	  || { echo "antenna_strict: ERROR, the deck was not rewritten as expected"; exit 1; }
	@for level in $(ANTENNA_LEVELS); do \
	  klayout -b -r $(CHECKS)/antenna_strict.drc -rd input=$(abspath $(BUILD))/$$level/final.gds -rd topcell=$$level \
	    -rd threads=$(CHECK_THREADS) -rd report=$(abspath $(CHECKS))/antenna_strict_$$level.lyrdb \
	    > $(CHECKS)/antenna_strict_$$level.log 2>&1 \
	    || { echo "antenna_strict $$level: ERROR, see $(CHECKS)/antenna_strict_$$level.log"; exit 1; }; \
	  $(PYTHON) scripts/antenna_markers.py --level $$level $(CHECKS)/antenna_strict_$$level.lyrdb || exit 1; \
	done

# the sector's throughput at the grade's core clock, from the cycle count of the top bench's
# workload run in the level's sign-off, against the 1.2 M windows per second that the sector needs
THROUGHPUT_LOG = $(BUILD)/signoff/ete_top/bench/run.test=workload.log
throughput_check = $(PYTHON) scripts/grade_throughput.py --log '$(1)' --clock-mhz $(GRADE) --at-least 1200

.PHONY: throughput

throughput:
	@$(call throughput_check,$(THROUGHPUT_LOG))
