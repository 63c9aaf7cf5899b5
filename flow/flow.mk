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

flow_env = DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(FLOW_PLATFORM) LIB_DIR=$(BUILD)/lib \
  NUM_CORES=$(PNR_THREADS) SYNTH_NETLIST=$(BUILD)/$(1)/synth.v SDC_FILE=constraints/$(1)_func.sdc PART_DIR=$(PART)

# $(call layout_stage,LEVEL,STAGE,INPUTS,TCL,OUTPUTS[,ENVIRONMENT])
layout_stage = $(STAGE) --level $(1) --stage $(2) --inputs $(3) constraints/$(1)_func.sdc $(FLOW_LIBS) \
  --script flow/$(4) $(FLOW_COMMON) flow/$(1).tcl --setting threads=$(PNR_THREADS) --setting "$(PNR_VERSION)" \
  --outputs $(5) -- env $(call flow_env,$(1)) $(6) $(PNR) -exit flow/$(4)

stage_files = $(foreach suffix,$(2),$(BUILD)/$(1)/$(suffix))

.PHONY: outline floorplan-part pdn-part gpl-part dpl-part abstract-part picture-part layout-part \
        floorplan-top pdn-top gpl-top dpl-top picture-top layout-top \
        check-plan check-plan-part check-plan-top check-plan-bad doc-pictures

# outline of both levels from both synthesized netlists, at the starting utilization
outline: synth-part synth-top
	@$(STAGE) --level ete_part --stage outline \
	  --inputs $(PART)/synth.v $(TOP)/synth.v $(CELL_LEFS) $(TOP_SRAMS) \
	  --script flow/outline.py flow/settings.py flow/ete_part.tcl flow/ete_top.tcl \
	  --outputs $(PART)/outline.tcl $(PART)/outline.json $(TOP)/outline.tcl $(TOP)/outline.json \
	  -- $(PYTHON) flow/outline.py --part-netlist $(PART)/synth.v --top-netlist $(TOP)/synth.v \
	  $(addprefix --lef ,$(CELL_LEFS) $(filter %.lef,$(TOP_SRAMS))) \
	  --part-settings flow/ete_part.tcl --top-settings flow/ete_top.tcl --part-out $(PART) --top-out $(TOP)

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
	@$(call layout_stage,ete_part,dpl,$(PART)/4_gpl.odb $(PART_SRAMS),dpl.tcl,\
	  $(call stage_files,ete_part,5_dpl.odb 5_dpl.def 5_dpl.v 5_dpl.rpt 5_dpl_timing.rpt 5_dpl_units.rpt))

view_stage = $(call layout_stage,ete_part,view_$(1),$(PART)/5_dpl.odb $(PART)/abstract.sdc $(PART_SRAMS),abstract_view.tcl,\
  $(PART)/ete_part_$(filter $(1)%,$(FLOW_CORNERS)).lib,VIEW_CORNER=$(1))

# the abstract of the placed partition, and a timing view of each corner in a session of its own
abstract-part: dpl-part
	@$(call layout_stage,ete_part,abstract,$(PART)/5_dpl.odb,abstract.tcl,$(PART)/ete_part.lef $(PART)/abstract.sdc)
	@$(foreach corner,slow typ fast,$(call view_stage,$(corner)) &&) true

picture-part: dpl-part
	@$(STAGE) --level ete_part --stage picture --inputs $(PART)/5_dpl.def --script flow/picture.tcl flow/ete_part.tcl \
	  --outputs $(PART)/5_dpl.png -- env $(call flow_env,ete_part) PICTURE_STAGE=5_dpl QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) flow/picture.tcl

layout-part: abstract-part picture-part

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
	@$(call layout_stage,ete_top,dpl,$(TOP)/4_gpl.odb $(TOP_SRAMS) $(PART_ABSTRACT),dpl.tcl,\
	  $(call stage_files,ete_top,5_dpl.odb 5_dpl.def 5_dpl.v 5_dpl.rpt 5_dpl_timing.rpt 5_dpl_units.rpt))

picture-top: dpl-top
	@$(STAGE) --level ete_top --stage picture --inputs $(TOP)/5_dpl.def $(PART)/ete_part.lef \
	  --script flow/picture.tcl flow/ete_top.tcl --outputs $(TOP)/5_dpl.png \
	  -- env $(call flow_env,ete_top) PICTURE_STAGE=5_dpl QT_QPA_PLATFORM=offscreen $(VIEWER) flow/picture.tcl

layout-top: dpl-top picture-top

# floorplan and scan targets, on the legalized placement because global placement still
# overlaps the halos. The check is first seen to fail on the bad cases
PLAN_STAGE ?= 5_dpl
PLAN_LEFS = $(addprefix --lef ,$(CELL_LEFS) $(filter %.lef,$(TOP_SRAMS)))
plan_check = $(PYTHON) scripts/check_floorplan.py --level $(1) --floorplan $(2) --placed $(3) \
  --settings flow/$(1).tcl --limits signoff/$(1).limits.toml $(PLAN_LEFS) $(4)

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

# the committed pictures in doc/ are copies of the placed levels' pictures
doc-pictures: picture-part picture-top
	$(PYTHON) flow/png_note.py $(PART)/5_dpl.png doc/floorplan_ete_part.png \
	  "generated by flow/picture.tcl from the placed partition (make doc-pictures)"
	$(PYTHON) flow/png_note.py $(TOP)/5_dpl.png doc/floorplan_ete_top.png \
	  "generated by flow/picture.tcl from the placed top (make doc-pictures)"
