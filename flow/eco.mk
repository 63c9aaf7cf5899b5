# the metal-only ECO stage, which made release 1.2 (commit 81e701a) from release 1.1's routed top
# with its spare cells. The patches in eco/link_timeout_floor apply to release 1.1's sources and
# no longer to these, which hold the change, so make signoff, release, views and ci leave the
# stage out and its targets run only when named

ECO_NAME := ete_top_eco1
ECO_PATCHES := eco/link_timeout_floor
ECO := $(BUILD)/$(ECO_NAME)
ECO_SOURCES := $(shell find rtl model tb tests designs doc -type f -not -path '*/__pycache__/*' | sort) \
  $(wildcard $(ECO_PATCHES)/*)
# the layers of release 1.1 that the change must leave as they are
# the layers that the change may touch; TopVia1 and above stay as in release 1.1. Metal4, Via3,
# Via4 and Metal5 may lose the wires of nets that gained a spare input and were routed whole
# (eco/link_timeout_floor/plan.rst)
ECO_OPEN_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
# a net with wires on these layers is taken as a spare's input only where no other net will do
ECO_UPPER_LAYERS := Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
comma := ,
ECO_ROUTE_LAYERS := Metal2-Metal3
ECO_CLOCKS := core_clk up_clk
ECO_SLOW_LIBS := $(BUILD)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %_slow_1p08V_125C.lib,$(TOP_SRAMS)) \
  $(PART)/ete_part_slow_1p08V_125C.lib
ECO_COMPARE = $(call compare_netlists,ete_top,$(ECO_SLOW_LIBS),$(ECO_CLOCKS),--hold scan_en=0 --drop-output scan_out)
eco_env = env $(call flow_env,ete_top) ECO_DIR=$(ECO)

.PHONY: eco eco-source eco-synth eco-plan eco-connect eco-route eco-final eco-verify eco-timing eco-layers \
        eco-release-case signoff-eco

eco: eco-final eco-verify eco-layers eco-timing

# the patched copy and its design description
eco-source:
	@$(STAGE) --level $(ECO_NAME) --stage source --inputs $(ECO_SOURCES) --script scripts/eco_source.py \
	  --outputs $(ECO)/ete_top.json \
	  -- $(PYTHON) scripts/eco_source.py --eco $(ECO_PATCHES) --out $(ECO)/src --design designs/ete_top.json \
	  --design-out $(ECO)/ete_top.json

# the patched RTL, synthesized as the release was
eco-synth: eco-source lib
	@$(STAGE) --level $(ECO_NAME) --stage synth --inputs $(ECO_SOURCES) $(LIBS) constraints/ete_top_func.sdc \
	  --script $(SYNTH_SCRIPT) --setting "$(SYNTH_VERSION)" --outputs $(ECO)/synth.v \
	  -- $(call synthesize_into,ete_top,sdc=constraints/ete_top_func.sdc reset=core_rst_n reset=up_rst_n blackbox=ete_part,\
	  $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO)/ete_top.json),$(ECO))

# the logic that changed, against the routed netlist of release 1.1, and how spares build it
eco-plan: eco-synth final-top
	@$(STAGE) --level $(ECO_NAME) --stage plan --inputs $(TOP)/final.v $(TOP)/final.def $(ECO)/synth.v $(LIBS) $(ECO_SLOW_LIBS) \
	  --script flow/eco_plan.py tools/compare_netlists.py --outputs $(ECO)/plan.tcl $(ECO)/plan.rpt \
	  -- $(PYTHON) flow/eco_plan.py --routed $(TOP)/final.v --new $(ECO)/synth.v --top ete_top \
	  --liberty $(BUILD)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --liberty $(FLOW_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(addprefix --macro-liberty ,$(filter-out $(BUILD)/lib/%,$(ECO_SLOW_LIBS))) \
	  --routed-def $(TOP)/final.def $(addprefix --upper-layer ,$(ECO_UPPER_LAYERS)) \
	  --compare '$(ECO_COMPARE)' --work $(ECO)/compare --prefix eco1 --plan $(ECO)/plan.tcl --report $(ECO)/plan.rpt

# the spares take the plan's gates on the routed database and the pins move, then the nets whose
# pins changed are routed in a session that holds every other wire, and spliced into the layout
eco-connect: eco-plan
	@$(STAGE) --level $(ECO_NAME) --stage layout --inputs $(TOP)/final.odb $(ECO)/plan.tcl $(FLOW_LIBS) $(TOP_SRAMS) \
	  $(PART_ABSTRACT) --script flow/eco_connect_route.sh flow/eco_connect.tcl flow/eco_route.tcl flow/eco_common.tcl $(FLOW_COMMON) \
	  flow/ete_top.tcl --setting threads=$(PNR_THREADS) --setting "$(PNR_VERSION)" \
	  --outputs $(ECO)/connected.def $(ECO)/route_nets.txt $(ECO)/spares.txt $(ECO)/scratch_routed.def $(ECO)/cuts.txt \
	  -- $(eco_env) ECO_START=$(TOP)/final.odb ECO_PLAN=$(ECO)/plan.tcl ECO_NETS=$(ECO)/route_nets.txt \
	  ECO_SPARES=$(ECO)/spares.txt ECO_DEF=$(ECO)/connected.def ECO_DB=$(ECO)/connected.odb \
	  ECO_DEF_IN=$(ECO)/connected.def ECO_DEF_OUT=$(ECO)/scratch_routed.def ECO_CUTS=$(ECO)/cuts.txt \
	  ECO_ROUTER="$(PNR)" flow/eco_connect_route.sh

eco-route: eco-connect
	@$(STAGE) --level $(ECO_NAME) --stage splice --inputs $(ECO)/connected.def $(ECO)/scratch_routed.def \
	  $(ECO)/route_nets.txt $(ECO)/cuts.txt --script flow/eco_splice.py --outputs $(ECO)/routed.def \
	  -- $(PYTHON) flow/eco_splice.py --input $(ECO)/connected.def --routed $(ECO)/scratch_routed.def \
	  --nets $(ECO)/route_nets.txt --cuts $(ECO)/cuts.txt --out $(ECO)/routed.def

# the final database, netlist and DEF of the ECO, then the layout merged with the cells
eco-final: eco-route
	@$(STAGE) --level $(ECO_NAME) --stage final --inputs $(ECO)/routed.def $(ECO)/route_nets.txt $(FLOW_LIBS) $(TOP_SRAMS) $(PART_ABSTRACT) \
	  --script flow/eco_final.tcl flow/eco_common.tcl $(FLOW_COMMON) flow/ete_top.tcl --setting "$(PNR_VERSION)" \
	  --outputs $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.rpt \
	  -- $(eco_env) ECO_DEF=$(ECO)/routed.def ECO_NETS=$(ECO)/route_nets.txt $(PNR) -exit flow/eco_final.tcl
	@$(STAGE) --level $(ECO_NAME) --stage gds --inputs $(ECO)/final.def $(CELL_LEFS) $(filter %.lef,$(TOP_SRAMS)) \
	  $(PART)/ete_part.lef $(CELL_GDS) $(call sram_gds,$(TOP_SRAM_MASTERS)) $(PART)/ete_part.gds $(GDS_TECH) \
	  --script flow/merge_gds.py --outputs $(ECO)/final.gds \
	  -- $(LAYOUT_PYTHON) flow/merge_gds.py --tech $(GDS_TECH) --def $(ECO)/final.def --top ete_top \
	  $(addprefix --lef ,$(CELL_LEFS) $(filter %.lef,$(TOP_SRAMS)) $(PART)/ete_part.lef) \
	  $(addprefix --gds ,$(CELL_GDS) $(call sram_gds,$(TOP_SRAM_MASTERS))) --block $(PART)/ete_part.gds \
	  --allow-empty '$(SRAM_EMPTY_CELLS)' --out $(ECO)/final.gds

# the ECO's netlist against the patched RTL's, register by register; only an equal verdict passes
eco-verify: eco-final
	@$(subst {out},$(ECO)/equivalence,$(subst {candidate},$(ECO)/final.v,$(subst {golden},$(ECO)/synth.v,$(ECO_COMPARE)))) \
	  > $(ECO)/equivalence.log 2>&1; status=$$?; tail -n 1 $(ECO)/equivalence.log; \
	  test $$status -eq 0 && echo "eco_verify: PASS, the ECO netlist equals the patched RTL's netlist" \
	  || { echo "eco_verify: FAIL, the comparison ended with exit $$status"; exit 1; }

# shapes added and removed on each layer against release 1.1, on the ECO's nets alone, none on a
# layer that the ECO holds
eco-layers: eco-final
	@$(PYTHON) flow/eco_layers.py $(TOP)/final.def $(ECO)/final.def --lef $(FLOW_PLATFORM)/lef/sg13g2_tech.lef \
	  --nets $(ECO)/route_nets.txt --allowed $(subst $(eval) ,$(comma),$(ECO_OPEN_LAYERS)) > $(ECO)/layers.rpt; \
	  status=$$?; cat $(ECO)/layers.rpt; exit $$status

# setup and hold of the changed paths, before and after, at slow and fast
eco-timing: eco-final
	@$(STAGE) --level $(ECO_NAME) --stage timing --inputs $(TOP)/final.def $(ECO)/final.def $(ECO)/plan.tcl \
	  $(ECO)/route_nets.txt $(FLOW_LIBS) $(TOP_SRAMS) $(PART_ABSTRACT) $(CELL_LEFS) $(FLOW_PLATFORM)/rcx_patterns.rules \
	  --script flow/eco_timing.tcl $(FLOW_COMMON) flow/ete_top.tcl --outputs $(ECO)/timing.rpt \
	  -- sh -c 'rm -f $(ECO)/timing.rpt && \
	  $(eco_env) ECO_LAYOUT=$(TOP)/final.def ECO_LABEL=release ECO_NETS=$(ECO)/route_nets.txt \
	    ECO_REPORT=$(ECO)/timing.rpt $(EXTRACTOR) flow/eco_timing.tcl > $(ECO)/timing_release.log 2>&1 && \
	  $(eco_env) ECO_LAYOUT=$(ECO)/final.def ECO_LABEL=eco ECO_NETS=$(ECO)/route_nets.txt \
	    ECO_REPORT=$(ECO)/timing.rpt $(EXTRACTOR) flow/eco_timing.tcl > $(ECO)/timing_eco.log 2>&1'
	@cat $(ECO)/timing.rpt

# release 1.2's bench on release 1.1's RTL and routed netlist, where the LINK_TIMEOUT case must
# fail and every other run pass
ECO_CASE_RUN := test=silent_link,link_timeout

eco-release-case: lib final-top
	@mkdir -p $(ECO)/release_case
	@$(PYTHON) scripts/eco_source.py --eco $(ECO_PATCHES) --out $(ECO)/release_case/src --design designs/ete_top.json \
	  --design-out $(ECO)/release_case/ete_top.json --only model.patch bench.patch case.patch
	@$(SIGNOFF) run signoff/ete_top_release_case.toml -j $(SIGNOFF_CORES) --only design,bench,gatesim \
	  --out $(BUILD)/signoff/ete_top_release_case > $(ECO)/release_case.txt 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR) |fail |^SIGNOFF' $(ECO)/release_case.txt; \
	  test $$status -eq 1 || { echo "eco_release_case: FAIL, sign-off ended with exit $$status, not 1"; exit 1; }; \
	  for where in run synth final; do \
	    grep -q "fail $$where/$(ECO_CASE_RUN)" $(ECO)/release_case.txt \
	      || { echo "eco_release_case: FAIL, the case did not fail on $$where"; exit 1; }; \
	  done; \
	  test $$(grep -c '^        fail ' $(ECO)/release_case.txt) -eq 3 \
	    || { echo "eco_release_case: FAIL, another run failed too"; exit 1; }; \
	  echo "eco_release_case: PASS, the LINK_TIMEOUT case fails on release 1.1's RTL, synthesized and routed netlists, and no other run does"

signoff-eco: eco
	$(SIGNOFF) run signoff/$(ECO_NAME).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# a folder of links in which the ECO's layout stands as the top, for the views and the
# project's own checks, whose make rules name the top's files under $(BUILD)
ECO_TREE := $(BUILD)/ete_top_eco1_tree

eco-tree:
	@mkdir -p $(ECO_TREE)/signoff
	@ln -sfn $(abspath $(BUILD))/lib $(ECO_TREE)/lib
	@ln -sfn $(abspath $(PART)) $(ECO_TREE)/ete_part
	@ln -sfn $(abspath $(ECO)) $(ECO_TREE)/ete_top
	@ln -sfn $(abspath $(BUILD))/signoff/ete_part $(ECO_TREE)/signoff/ete_part
	@ln -sfn $(abspath $(BUILD))/signoff/$(ECO_NAME) $(ECO_TREE)/signoff/ete_top
	@ln -sfn $(abspath $(TOP))/outline.tcl $(ECO)/outline.tcl

# the ECO's top views, from its layout, as views-top makes the top's
.PHONY: eco-tree views-eco eco-views-recipe checks-eco

views-eco: eco eco-tree views-part
	@$(MAKE) --no-print-directory BUILD=$(ECO_TREE) eco-views-recipe

eco-views-recipe:
	@$(call spef_views,ete_top,$(filter %.lef,$(TOP_SRAMS)) $(PART)/ete_part.lef)
	@$(call view_session,ete_top,abstract,$(TOP)/final.odb,abstract.tcl,$(TOP)/ete_top.lef $(TOP)/abstract.sdc,\
	  VIEW_STAGE=final,$(PNR) -exit)
	@$(foreach corner,$(FLOW_CORNERS),$(call view_session,ete_top,view_$(firstword $(subst _, ,$(corner))),$(TOP)/final.odb \
	  $(TOP)/views/ete_top_$(corner).spef $(TOP)/abstract.sdc $(TOP_SRAMS) $(PART_ABSTRACT),abstract_view.tcl,\
	  $(TOP)/ete_top_$(corner).lib,VIEW_CORNER=$(firstword $(subst _, ,$(corner))) VIEW_STAGE=final \
	  VIEW_SPEF=$(TOP)/views/ete_top_$(corner).spef,$(PNR) -exit) &&) true
	@$(call level_views,ete_top,$(TOP_SRAMS) $(PART_ABSTRACT),$(TOP)/final.gds,$(TOP_ABSTRACT))

# the project's own checks on the ECO's layout with the release's partitions, after its sign-off
checks-eco: eco-tree
	@$(MAKE) --no-print-directory BUILD=$(ECO_TREE) CHECK_LEVELS=ete_top checks port-budgets
