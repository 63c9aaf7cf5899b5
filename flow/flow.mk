# layout stages of both levels, each run through scripts/stage.py from the previous stage's database

PNR_THREADS ?= 4
VIEWER ?= openroad -no_splash -exit
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

PART := $(BUILD)/ete_part
TOP := $(BUILD)/ete_top
FLOW_LIBS := $(foreach corner,$(FLOW_CORNERS),$(BUILD)/lib/sg13g2_stdcell_$(corner).lib) $(BUILD)/lib/dont_use.txt
CELL_LEFS := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef
sram_views = $(FLOW_KIT)/sg13g2_sram/lef/$(1).lef \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(FLOW_KIT)/sg13g2_sram/lib/$(1)_$(corner).lib)
PART_SRAMS := $(call sram_views,RM_IHPSG13_2P_512x32_c2_bm_bist)
TOP_SRAMS := $(PART_SRAMS) $(call sram_views,RM_IHPSG13_1P_512x16_c2_bm_bist)
PART_ABSTRACT := $(PART)/ete_part.lef $(foreach corner,$(FLOW_CORNERS),$(PART)/ete_part_$(corner).lib)
FLOW_COMMON := flow/common.tcl flow/scan.tcl
GDS_TECH := $(FLOW_PLATFORM)/sg13g2.lyt
CELL_GDS := $(FLOW_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
sram_gds = $(foreach master,$(1),$(FLOW_KIT)/sg13g2_sram/gds/$(master).gds)
PART_SRAM_MASTERS := RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_SRAM_MASTERS := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
# the SRAM layouts leave their bit cell's corner and edge cells empty
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# the views of the partition that the top takes, from its final layout or, for a first
# pass of the top, from its clock tree stage
PART_VIEW_STAGE ?= final

# the settings of a level, the product's and then those of another outline over them
settings_files = flow/$(1).tcl $(if $(filter-out product,$(OUTLINE)),flow/$(OUTLINE)/$(1).tcl)

flow_env = FLOW_OUTLINE=$(OUTLINE) DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(FLOW_PLATFORM) LIB_DIR=$(BUILD)/lib \
  NUM_CORES=$(PNR_THREADS) SYNTH_NETLIST=$(BUILD)/$(1)/synth.v SDC_FILE=constraints/$(1)_func.sdc PART_DIR=$(PART) \
  CTS_OPTIONS="$(PNR_CTS_OPTIONS)" HOLD_OPTIONS="$(PNR_HOLD_OPTIONS)" FAILING_ONLY_OPTIONS="$(PNR_FAILING_ONLY_OPTIONS)" SIZE_ONLY_OPTIONS="$(PNR_SIZE_ONLY_OPTIONS)"

# $(call layout_stage,LEVEL,STAGE,INPUTS,TCL,OUTPUTS[,ENVIRONMENT])
layout_stage = $(STAGE) --level $(1) --stage $(2) --inputs $(3) constraints/$(1)_func.sdc constraints/grade.tcl $(FLOW_LIBS) \
  --script flow/$(4) $(FLOW_COMMON) $(call settings_files,$(1)) --setting threads=$(PNR_THREADS) --setting "$(PNR_VERSION)" \
  --outputs $(5) -- env $(call flow_env,$(1)) $(6) $(PNR) -exit flow/$(4)

stage_files = $(foreach suffix,$(2),$(BUILD)/$(1)/$(suffix))

.PHONY: outline floorplan-part pdn-part gpl-part dpl-part cts-part grt-part drt-part eco-part fill-part final-part \
        abstract-part picture-part layout-part floorplan-top pdn-top gpl-top dpl-top cts-top grt-top drt-top \
        eco-top fill-top final-top picture-top layout-top \
        check-plan check-plan-part check-plan-top check-plan-bad doc-pictures feed-points

# outline of both levels from both synthesized netlists, at the starting utilization
outline: synth-part synth-top
	@$(STAGE) --level ete_part --stage outline \
	  --inputs $(PART)/synth.v $(TOP)/synth.v $(CELL_LEFS) $(TOP_SRAMS) \
	  --script flow/outline.py flow/settings.py $(call settings_files,ete_part) $(call settings_files,ete_top) \
	  --outputs $(PART)/outline.tcl $(PART)/outline.json $(TOP)/outline.tcl $(TOP)/outline.json \
	  -- $(PYTHON) flow/outline.py --part-netlist $(PART)/synth.v --top-netlist $(TOP)/synth.v \
	  $(addprefix --lef ,$(CELL_LEFS) $(filter %.lef,$(TOP_SRAMS))) \
	  --part-settings $(call settings_files,ete_part) --top-settings $(call settings_files,ete_top) --part-out $(PART) --top-out $(TOP)

# partition
floorplan-part: outline
	@$(call layout_stage,ete_part,floorplan,$(PART)/synth.v $(PART)/outline.tcl $(PART_SRAMS),floorplan_ete_part.tcl,\
	  $(call stage_files,ete_part,2_floorplan.odb 2_floorplan.def 2_floorplan.rpt))

pdn-part: floorplan-part
	@$(call layout_stage,ete_part,pdn,$(PART)/2_floorplan.odb,pdn_ete_part.tcl,$(call stage_files,ete_part,3_pdn.odb 3_pdn.def))

gpl-part: pdn-part
	@$(call layout_stage,ete_part,gpl,$(PART)/3_pdn.odb $(PART_SRAMS),gpl.tcl,\
	  $(call stage_files,ete_part,4_gpl.odb 4_gpl.def 4_gpl.v 4_gpl.rpt))

dpl-part: gpl-part
	@$(call layout_stage,ete_part,dpl,$(PART)/4_gpl.odb $(PART_SRAMS) flow/spares.tcl,dpl.tcl,\
	  $(call stage_files,ete_part,5_dpl.odb 5_dpl.def 5_dpl.v 5_dpl.rpt 5_dpl_timing.rpt 5_dpl_units.rpt 5_dpl_spares.rpt))

cts-part: dpl-part
	@$(call layout_stage,ete_part,cts,$(PART)/5_dpl.odb $(PART_SRAMS),cts_ete_part.tcl,\
	  $(call stage_files,ete_part,6_cts.odb 6_cts.def 6_cts.v 6_cts.rpt 6_cts_clock.rpt 6_cts_timing.rpt))

grt-part: cts-part
	@$(call layout_stage,ete_part,grt,$(PART)/6_cts.odb $(PART_SRAMS),grt.tcl,\
	  $(call stage_files,ete_part,7_grt.odb 7_grt.def 7_grt.v 7_grt.guide 7_grt.rpt 7_grt_timing.rpt))

drt-part: grt-part
	@$(call layout_stage,ete_part,drt,$(PART)/7_grt.odb $(PART)/7_grt.guide $(PART)/7_grt.rpt $(PART_SRAMS),drt.tcl,\
	  $(call stage_files,ete_part,8_drt.odb 8_drt.def 8_drt.v 8_drt.rpt))

eco-part: drt-part
	@$(call eco_spef,ete_part,$(filter %.lef,$(PART_SRAMS)))
	@$(call layout_stage,ete_part,eco,$(PART)/8_drt.odb $(call eco_spef_files,ete_part) $(PART_SRAMS) flow/route_markers.tcl,eco.tcl,\
	  $(call stage_files,ete_part,8_eco.odb 8_eco.def 8_eco.v 8_eco.rpt),$(ECO_ENV))

fill-part: eco-part
	@$(call layout_stage,ete_part,fill,$(PART)/8_eco.odb,fill.tcl,$(call stage_files,ete_part,9_fill.odb 9_fill.def 9_fill.v))

# final database, netlist, constraints and parasitics, then the layout merged with the kit's cells
final-part: fill-part
	@$(call layout_stage,ete_part,final,$(PART)/9_fill.odb $(PART_SRAMS),final.tcl,\
	  $(call stage_files,ete_part,final.odb final.def final.v final.sdc final.spef final.rpt final_timing.rpt final_clock.rpt))
	@$(call gds_stage,ete_part,$(CELL_LEFS) $(filter %.lef,$(PART_SRAMS)),$(CELL_GDS) $(call sram_gds,$(PART_SRAM_MASTERS)))

# the routed ECO of each level times the routed layout with sign-off's extraction, written
# by the same script as the hand-off parasitics. ECO_SETUP_MARGIN and ECO_HOLD_MARGIN raise
# the settings' margins for a test, and are empty otherwise
ECO_SETUP_MARGIN ?=
ECO_HOLD_MARGIN ?=
ECO_ENV = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
eco_spef_files = $(foreach corner,$(FLOW_CORNERS),$(BUILD)/$(1)/eco/$(1)_$(corner).spef)

# $(call eco_spef,LEVEL,MACRO LEFS)
eco_spef = $(STAGE) --level $(1) --stage eco_spef --inputs $(BUILD)/$(1)/8_drt.def $(CELL_LEFS) $(2) \
  $(FLOW_PLATFORM)/rcx_patterns.rules --script flow/views_spef.tcl $(FLOW_COMMON) $(call settings_files,$(1)) \
  --outputs $(call eco_spef_files,$(1)) \
  -- env $(call flow_env,$(1)) VIEWS_DIR=$(BUILD)/$(1)/eco SPEF_STAGE=8_drt $(EXTRACTOR) flow/views_spef.tcl

# $(call gds_stage,LEVEL,LEFS,LAYOUTS[,BLOCK LAYOUTS])
gds_stage = $(STAGE) --level $(1) --stage gds --inputs $(BUILD)/$(1)/final.def $(2) $(3) $(4) $(GDS_TECH) \
  --script flow/merge_gds.py --outputs $(BUILD)/$(1)/final.gds \
  -- $(LAYOUT_PYTHON) flow/merge_gds.py --tech $(GDS_TECH) --def $(BUILD)/$(1)/final.def --top $(1) \
  $(addprefix --lef ,$(2)) $(addprefix --gds ,$(3)) $(addprefix --block ,$(4)) --allow-empty '$(SRAM_EMPTY_CELLS)' \
  --out $(BUILD)/$(1)/final.gds

# the final views take the hand-off parasitics of their corner, so that the top is built and
# signed off on the same extraction that the chip receives
view_parasitics = $(if $(filter final,$(PART_VIEW_STAGE)),$(PART)/views/ete_part_$(filter $(1)%,$(FLOW_CORNERS)).spef)
view_stage = $(call layout_stage,ete_part,view_$(1),$(PART)/$(PART_VIEW_STAGE).odb $(PART)/abstract.sdc $(PART_SRAMS) \
  $(call view_parasitics,$(1)),abstract_view.tcl,$(PART)/ete_part_$(filter $(1)%,$(FLOW_CORNERS)).lib,\
  VIEW_CORNER=$(1) VIEW_STAGE=$(PART_VIEW_STAGE) $(if $(call view_parasitics,$(1)),VIEW_SPEF=$(call view_parasitics,$(1))))

# the abstract of the partition and a timing view of each corner in a session of its own,
# with the layout and the netlist that the top takes
abstract-part: $(if $(filter final,$(PART_VIEW_STAGE)),final-part,cts-part)
	@$(if $(filter final,$(PART_VIEW_STAGE)),$(call spef_views,ete_part,$(filter %.lef,$(PART_SRAMS))),true)
	@$(call layout_stage,ete_part,abstract,$(PART)/$(PART_VIEW_STAGE).odb,abstract.tcl,\
	  $(PART)/ete_part.lef $(PART)/abstract.sdc,VIEW_STAGE=$(PART_VIEW_STAGE))
	@$(foreach corner,slow typ fast,$(call view_stage,$(corner)) &&) true
	@$(if $(filter final,$(PART_VIEW_STAGE)),$(STAGE) --level ete_part --stage handoff \
	  --inputs $(PART)/final.gds $(PART)/final.v --outputs $(PART)/ete_part.gds $(PART)/ete_part.v \
	  -- sh -c 'cp $(PART)/final.gds $(PART)/ete_part.gds && cp $(PART)/final.v $(PART)/ete_part.v',true)

# pictures read a finished build and never rebuild one of its stages, whose hashes hold the
# thread count of the run that made them
picture-part:
	@test -s $(PART)/final.def || { echo "picture-part: $(PART)/final.def is missing"; exit 2; }
	@$(call unit_picture,ete_part,,)

# $(call picture_stage,LEVEL,STAGE,LEFS)
picture_stage = $(STAGE) --level $(1) --stage picture_$(2) --inputs $(BUILD)/$(1)/$(2).def $(3) \
  --script flow/picture.tcl flow/$(1).tcl --outputs $(BUILD)/$(1)/$(2).png \
  -- env $(call flow_env,$(1)) PICTURE_STAGE=$(2) QT_QPA_PLATFORM=offscreen $(VIEWER) flow/picture.tcl

# $(call unit_picture,LEVEL,INPUTS,OPTIONS) draws the final layout's cells coloured by unit
PICTURE_LEFS := $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(filter %.lef,$(TOP_SRAMS))
unit_picture = $(STAGE) --level $(1) --stage picture_units --inputs $(BUILD)/$(1)/final.def $(PICTURE_LEFS) $(2) \
  --script flow/picture_units.py --outputs $(BUILD)/$(1)/final_units.png \
  -- $(LAYOUT_PYTHON) flow/picture_units.py --level $(1) --def $(BUILD)/$(1)/final.def \
  $(addprefix --lef ,$(PICTURE_LEFS)) --title "$(1), routed (final.def)" --out $(BUILD)/$(1)/final_units.png $(3)

layout-part: final-part abstract-part
	@$(MAKE) --no-print-directory picture-part

# top, with the placed partition as a hard macro
floorplan-top: outline abstract-part
	@$(call layout_stage,ete_top,floorplan,$(TOP)/synth.v $(TOP)/outline.tcl $(TOP_SRAMS) $(PART_ABSTRACT),floorplan_ete_top.tcl,\
	  $(call stage_files,ete_top,2_floorplan.odb 2_floorplan.def 2_floorplan.rpt))

pdn-top: floorplan-top
	@$(call layout_stage,ete_top,pdn,$(TOP)/2_floorplan.odb,pdn_ete_top.tcl,$(call stage_files,ete_top,3_pdn.odb 3_pdn.def))

gpl-top: pdn-top
	@$(call layout_stage,ete_top,gpl,$(TOP)/3_pdn.odb $(TOP_SRAMS) $(PART_ABSTRACT),gpl.tcl,\
	  $(call stage_files,ete_top,4_gpl.odb 4_gpl.def 4_gpl.v 4_gpl.rpt))

dpl-top: gpl-top
	@$(call layout_stage,ete_top,dpl,$(TOP)/4_gpl.odb $(TOP_SRAMS) $(PART_ABSTRACT) flow/spares.tcl,dpl.tcl,\
	  $(call stage_files,ete_top,5_dpl.odb 5_dpl.def 5_dpl.v 5_dpl.rpt 5_dpl_timing.rpt 5_dpl_units.rpt 5_dpl_spares.rpt))

cts-top: dpl-top
	@$(call layout_stage,ete_top,cts,$(TOP)/5_dpl.odb $(TOP_SRAMS) $(PART_ABSTRACT),cts_ete_top.tcl,\
	  $(call stage_files,ete_top,6_cts.odb 6_cts.def 6_cts.v 6_cts.rpt 6_cts_clock.rpt 6_cts_balance.rpt 6_cts_timing.rpt))

grt-top: cts-top
	@$(call layout_stage,ete_top,grt,$(TOP)/6_cts.odb $(TOP_SRAMS) $(PART_ABSTRACT),grt.tcl,\
	  $(call stage_files,ete_top,7_grt.odb 7_grt.def 7_grt.v 7_grt.guide 7_grt.rpt 7_grt_timing.rpt))
	@$(call channel_stage,7_grt,guides,$(TOP)/7_grt.guide)

drt-top: grt-top
	@$(call layout_stage,ete_top,drt,$(TOP)/7_grt.odb $(TOP)/7_grt.guide $(TOP)/7_grt.rpt $(TOP_SRAMS) $(PART_ABSTRACT) \
	  flow/antenna_check.tcl,drt.tcl,$(call stage_files,ete_top,8_drt.odb 8_drt.def 8_drt.v 8_drt.rpt),ANTENNA_CHECKER="$(EXTRACTOR)")

eco-top: drt-top
	@$(call eco_spef,ete_top,$(filter %.lef,$(TOP_SRAMS)) $(PART)/ete_part.lef)
	@$(call layout_stage,ete_top,eco,$(TOP)/8_drt.odb $(call eco_spef_files,ete_top) $(TOP_SRAMS) $(PART_ABSTRACT) flow/eco_budget.tcl flow/route_markers.tcl,eco.tcl,\
	  $(call stage_files,ete_top,8_eco.odb 8_eco.def 8_eco.v 8_eco.rpt),$(ECO_ENV))

fill-top: eco-top
	@$(call layout_stage,ete_top,fill,$(TOP)/8_eco.odb $(PART_ABSTRACT),fill.tcl,$(call stage_files,ete_top,9_fill.odb 9_fill.def 9_fill.v))

final-top: fill-top
	@$(call layout_stage,ete_top,final,$(TOP)/9_fill.odb $(TOP_SRAMS) $(PART_ABSTRACT),final.tcl,\
	  $(call stage_files,ete_top,final.odb final.def final.v final.sdc final.spef final.rpt final_timing.rpt final_clock.rpt))
	@$(call gds_stage,ete_top,$(CELL_LEFS) $(filter %.lef,$(TOP_SRAMS)) $(PART)/ete_part.lef,\
	  $(CELL_GDS) $(call sram_gds,$(TOP_SRAM_MASTERS)),$(PART)/ete_part.gds)
	@$(call channel_stage,final,routed,$(TOP)/final.def)

# use of the tracks in the channels and margins, each in its own direction
channel_stage = $(STAGE) --level ete_top --stage channels_$(1) --inputs $(TOP)/2_floorplan.def $(PART)/ete_part.lef $(3) \
  --script flow/channel_usage.py --outputs $(TOP)/$(1)_channels.rpt \
  -- $(PYTHON) flow/channel_usage.py --floorplan $(TOP)/2_floorplan.def --lef $(PART)/ete_part.lef --$(2) $(3) \
  --out $(TOP)/$(1)_channels.rpt

picture-top:
	@test -s $(TOP)/final.def || { echo "picture-top: $(TOP)/final.def is missing"; exit 2; }
	@$(call unit_picture,ete_top,$(PART)/ete_part.lef $(PART)/final.def,\
	  --lef $(PART)/ete_part.lef --part-def $(PART)/final.def --wires)

layout-top: final-top
	@$(MAKE) --no-print-directory picture-top

# feed points of both levels' drop analysis, from the final top, for the [power] sections of
# the outline's sign-off configurations of the top and the partition. The two rows of
# partitions see different crossings, and FEED_COPY names the copy whose crossings the
# partition takes
FEED_COPY ?= u_part0

feed-points:
	@echo "# $(call signoff_config,ete_top)"
	@$(PYTHON) flow/feed_points.py --level top --def $(TOP)/final.def
	@echo "# $(call signoff_config,ete_part)"
	@$(PYTHON) flow/feed_points.py --level block --def $(TOP)/final.def --lef $(PART)/ete_part.lef --copy $(FEED_COPY)

# floorplan and scan targets, on the legalized placement because global placement still
# overlaps the halos. The check is first seen to fail on the bad cases
PLAN_STAGE ?= 5_dpl
PLAN_LEFS = $(addprefix --lef ,$(CELL_LEFS) $(filter %.lef,$(TOP_SRAMS)))
plan_check = $(PYTHON) scripts/check_floorplan.py --level $(1) --floorplan $(2) --placed $(3) \
  --settings $(call settings_files,$(1)) --utilization $(START_UTILIZATION) --limits signoff/$(1).limits.toml $(PLAN_LEFS) $(4)

check-plan: check-plan-bad check-plan-part

check-plan-part: dpl-part
	$(call plan_check,ete_part,$(PART)/2_floorplan.def,$(PART)/$(PLAN_STAGE).def)

check-plan-top: dpl-top
	$(call plan_check,ete_top,$(TOP)/2_floorplan.def,$(TOP)/$(PLAN_STAGE).def,--lef $(PART)/ete_part.lef)

PLAN_BAD := $(BUILD)/tests/floorplan

check-plan-bad:
	mkdir -p $(PLAN_BAD)
	for level in ete_part ete_top; do \
	  case=tests/cases/floorplan_bad_$$level; \
	  $(call plan_check,$$level,$$case.def,$$case.def,--lef tests/cases/floorplan_bad_block.lef) > $(PLAN_BAD)/$$level.txt; \
	  status=$$?; cat $(PLAN_BAD)/$$level.txt; \
	  test $$status -eq 1 || { echo "$$case.def: expected exit 1, got $$status"; exit 1; }; \
	  while read -r expected; do \
	    grep -q "^FAIL $$expected" $(PLAN_BAD)/$$level.txt || { echo "$$case.def: no 'FAIL $$expected'"; exit 1; }; \
	  done < $$case.expect; \
	  sed '/^NETS/,/^END NETS/d' $$case.def > $(PLAN_BAD)/$$level.nonets.def; \
	  $(call plan_check,$$level,$$case.def,$(PLAN_BAD)/$$level.nonets.def,--lef tests/cases/floorplan_bad_block.lef) > $(PLAN_BAD)/$$level.nonets.txt; \
	  status=$$?; cat $(PLAN_BAD)/$$level.nonets.txt; \
	  test $$status -eq 2 || { echo "a DEF without nets: expected exit 2, got $$status"; exit 1; }; \
	done
	@echo "check-plan-bad: the floorplan check failed on every bad case, as it must"

# the committed pictures in doc/ are copies of the levels' pictures, placed and final, with the
# build's name after the level's for another outline or grade than the product's
DOC_SUFFIX := $(if $(VARIANT),_$(VARIANT))
DOC_WORDS := $(if $(filter compact,$(OUTLINE)), OUTLINE=compact)$(if $(filter 125,$(GRADE)), GRADE=125)

doc-pictures: picture-part picture-top
	@$(call picture_stage,ete_part,5_dpl,)
	@$(call picture_stage,ete_top,5_dpl,$(PART)/ete_part.lef)
	$(PYTHON) flow/png_note.py $(PART)/5_dpl.png doc/floorplan_ete_part$(DOC_SUFFIX).png \
	  "generated by flow/picture.tcl from the placed partition (make doc-pictures$(DOC_WORDS))"
	$(PYTHON) flow/png_note.py $(TOP)/5_dpl.png doc/floorplan_ete_top$(DOC_SUFFIX).png \
	  "generated by flow/picture.tcl from the placed top (make doc-pictures$(DOC_WORDS))"
	$(PYTHON) flow/png_note.py $(PART)/final_units.png doc/layout_ete_part$(DOC_SUFFIX).png \
	  "generated by flow/picture_units.py from the final partition (make doc-pictures$(DOC_WORDS))" $(PART)/final.rpt
	$(PYTHON) flow/png_note.py $(TOP)/final_units.png doc/layout_ete_top$(DOC_SUFFIX).png \
	  "generated by flow/picture_units.py from the final top (make doc-pictures$(DOC_WORDS))" $(TOP)/final.rpt

# hand-off views of each level in build/LEVEL/views/, with a manifest. The parasitics come
# from OpenROAD's own extraction of the final DEF, as sign-off's do, because the router's
# extraction of the same layout gave 8% more capacitance
VIEW_THREADS ?= $(PNR_THREADS)
VIEW_MODES := func shift capture
EXTRACTOR ?= openroad -no_splash -exit
# the sign-off command's procedures, which the constraints source for their port budgets
BUDGET_PROCS := /opt/signoff/sdc.tcl
TOP_ABSTRACT := $(TOP)/ete_top.lef $(foreach corner,$(FLOW_CORNERS),$(TOP)/ete_top_$(corner).lib)
VIEW_NOTE := Synthesis, layout, repair, these views and sign-off all read the restricted cell \
  Liberty that make lib writes from the kit's revision 0.1.4 (libs.ref/sg13g2_stdcell/lib).

# $(call view_session,LEVEL,STAGE,INPUTS,TCL,OUTPUTS,ENVIRONMENT,COMMAND)
view_session = $(STAGE) --level $(1) --stage $(2) --inputs $(3) constraints/$(1)_func.sdc constraints/grade.tcl $(FLOW_LIBS) \
  --script flow/$(strip $(4)) $(FLOW_COMMON) $(call settings_files,$(1)) --setting threads=$(VIEW_THREADS) --setting "$(PNR_VERSION)" \
  --outputs $(5) -- env $(call flow_env,$(1)) NUM_CORES=$(VIEW_THREADS) VIEWS_DIR=$(BUILD)/$(1)/views $(6) $(7) flow/$(strip $(4))

view_files = $(foreach suffix,$(2),$(BUILD)/$(1)/views/$(1)$(suffix))

# $(call spef_views,LEVEL,MACRO LEFS)
spef_views = $(call view_session,$(1),views_spef,$(BUILD)/$(1)/final.def $(CELL_LEFS) $(2) $(FLOW_PLATFORM)/rcx_patterns.rules,\
  views_spef.tcl,$(call view_files,$(1),$(FLOW_CORNERS:%=_%.spef)),,$(EXTRACTOR))

# $(call level_views,LEVEL,MACRO VIEWS,LAYOUT,ABSTRACT)
level_views = \
  $(call view_session,$(1),views_netlist,$(BUILD)/$(1)/final.odb,views_netlist.tcl,\
    $(call view_files,$(1),.v _logic.v),,$(PNR) -exit) && \
  $(foreach mode,$(VIEW_MODES),$(call view_session,$(1),views_sdc_$(mode),$(BUILD)/$(1)/final.odb constraints/$(1)_$(mode).sdc \
    $(BUDGET_PROCS) scripts/check_standalone_sdc.tcl $(2) $(call view_files,$(1),$(FLOW_CORNERS:%=_%.spef)),views_sdc.tcl,\
    $(call view_files,$(1),_$(mode).sdc),\
    VIEW_MODE=$(mode),$(PNR) -exit) && ) \
  $(STAGE) --level $(1) --stage views --inputs $(3) $(4) $(call view_files,$(1),$(FLOW_CORNERS:%=_%.spef) .v _logic.v \
    $(VIEW_MODES:%=_%.sdc)) --script flow/views_manifest.py --outputs $(BUILD)/$(1)/views/MANIFEST.txt \
    -- $(PYTHON) flow/views_manifest.py --level $(1) --views $(BUILD)/$(1)/views --database $(BUILD)/$(1)/final.odb \
    --copy $(3):$(1).gds $(addprefix --copy ,$(4)) --note "$(VIEW_NOTE)"

.PHONY: views views-part views-top abstract-top handoff-timing views-selftest

views: views-part views-top

views-part: abstract-part
	@$(call level_views,ete_part,$(PART_SRAMS),$(PART)/final.gds,$(PART_ABSTRACT))

views-top: abstract-top
	@$(call level_views,ete_top,$(TOP_SRAMS) $(PART_ABSTRACT),$(TOP)/final.gds,$(TOP_ABSTRACT))

# the top's own abstract and a timing view of each corner in a session of its own, as the
# partition's, but with the hand-off parasitics of the corner
abstract-top: final-top
	@$(call spef_views,ete_top,$(filter %.lef,$(TOP_SRAMS)) $(PART)/ete_part.lef)
	@$(call view_session,ete_top,abstract,$(TOP)/final.odb,abstract.tcl,$(TOP)/ete_top.lef $(TOP)/abstract.sdc,\
	  VIEW_STAGE=final,$(PNR) -exit)
	@$(foreach corner,$(FLOW_CORNERS),$(call view_session,ete_top,view_$(firstword $(subst _, ,$(corner))),$(TOP)/final.odb \
	  $(TOP)/views/ete_top_$(corner).spef $(TOP)/abstract.sdc $(TOP_SRAMS) $(PART_ABSTRACT),abstract_view.tcl,\
	  $(TOP)/ete_top_$(corner).lib,VIEW_CORNER=$(firstword $(subst _, ,$(corner))) VIEW_STAGE=final \
	  VIEW_SPEF=$(TOP)/views/ete_top_$(corner).spef,$(PNR) -exit) &&) true

# timing from the views alone, with the restricted cell Liberty and the SRAM Liberty that sign-off reads, set
# against the sign-off run of the same layout and constraints: each level, mode and corner in
# a session of its own. OpenSTA times them, as in sign-off, because the router's timer takes
# the early latency at the reference pin of an output budget, which gave the top's scan
# outputs 128 ps less setup slack at the typical corner
HANDOFF := $(BUILD)/handoff_timing
HANDOFF_TIMER ?= sta -no_splash -exit
HANDOFF_CELL_LIBS ?= $(BUILD)/lib
HANDOFF_LIMIT_PS ?= 10
HANDOFF_TIMEOUT ?= 1800

handoff_libs = $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_$(2).lib \
  $(filter %_$(subst m40C,m55C,$(2)).lib,$(if $(filter ete_top,$(1)),$(TOP_SRAMS),$(PART_SRAMS))) \
  $(if $(filter ete_top,$(1)),$(PART)/views/ete_part_$(2).lib)

# $(call handoff_session,LEVEL,MODE,CORNER,SDC,OUTPUT)
handoff_session = env HANDOFF_LABEL="$(1) $(2) $(3)" HANDOFF_FIGURE=$(2)_$(3) HANDOFF_TOP=$(1) \
  HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" HANDOFF_NETLIST=$(BUILD)/$(1)/views/$(1).v \
  HANDOFF_SPEF=$(BUILD)/$(1)/views/$(1)_$(3).spef HANDOFF_SDC=$(4) HANDOFF_SIGNOFF=$(BUILD)/signoff/$(1)/report.json \
  HANDOFF_ENDPOINTS=$(BUILD)/signoff/$(1)/timing/$(2)/$(3)/sta.tsv \
  HANDOFF_SIGNED="$(BUILD)/$(1)/final.def constraints/$(1)_$(2).sdc $(if $(filter ete_top,$(1)),$(PART)/views/ete_part_$(3).lib)" \
  HANDOFF_LIMIT_PS=$(HANDOFF_LIMIT_PS) HANDOFF_REPORT=$(5).rpt \
  timeout $(HANDOFF_TIMEOUT) $(HANDOFF_TIMER) scripts/handoff_timing.tcl > $(5).log 2>&1; status=$$?; \
  grep -E '^handoff_timing [^:]*: (PASS|FAIL|ERROR)' $(5).log \
    || { echo "handoff_timing $(1) $(2) $(3): ERROR, no result in $(5).log (exit $$status)"; status=2; }; \
  test $$status -le 1 || status=2

handoff-timing: views
	@mkdir -p $(HANDOFF)
	@worst=0; \
	$(foreach level,ete_part ete_top,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(FLOW_CORNERS),\
	  $(call handoff_session,$(level),$(mode),$(corner),$(BUILD)/$(level)/views/$(level)_$(mode).sdc,$(HANDOFF)/$(level).$(mode).$(corner)); \
	  test $$status -le $$worst || worst=$$status; ))) \
	exit $$worst

# the standalone check must fail on a written SDC that still sources the budget procedures,
# names the library and lost its loads and derates. The comparison must fail on constraints that
# lost the reset's input budget, which leaves the partition's reset register untimed, and on a
# missing file
views-selftest:
	@mkdir -p $(HANDOFF)/selftest
	@tclsh scripts/check_standalone_sdc.tcl tests/cases/standalone_bad.sdc constraints/ete_part_func.sdc \
	  > $(HANDOFF)/selftest/standalone_bad.txt; status=$$?; cat $(HANDOFF)/selftest/standalone_bad.txt; \
	  test $$status -eq 1 || { echo "views-selftest: expected exit 1, got $$status"; exit 1; }; \
	  for fault in 'library: source' 'library: set_driving_cell' 'no set_load' 'no set_timing_derate'; do \
	    grep -q "$$fault" $(HANDOFF)/selftest/standalone_bad.txt || { echo "views-selftest: no '$$fault'"; exit 1; }; \
	  done
	@tclsh scripts/check_standalone_sdc.tcl $(PART)/views/ete_part_func.sdc constraints/ete_part_func.sdc
	@grep -v '^set_input_delay .*\[get_ports {rst_n}\]' $(PART)/views/ete_part_func.sdc > $(HANDOFF)/selftest/no_reset_budget.sdc
	@$(call handoff_session,ete_part,func,slow_1p08V_125C,$(HANDOFF)/selftest/no_reset_budget.sdc,$(HANDOFF)/selftest/no_reset_budget); \
	  test $$status -eq 1 || { echo "views-selftest: expected exit 1, got $$status"; exit 1; }; \
	  grep -q 'min reset_q.*untimed' $(HANDOFF)/selftest/no_reset_budget.log \
	    || { echo "views-selftest: the reset endpoint was not named"; exit 1; }
	@$(call handoff_session,ete_part,func,slow_1p08V_125C,$(HANDOFF)/selftest/missing.sdc,$(HANDOFF)/selftest/missing); \
	  test $$status -eq 2 || { echo "views-selftest: a missing file gave exit $$status, not 2"; exit 1; }
	@echo "views-selftest: both hand-off checks failed on their bad inputs, as they must"
