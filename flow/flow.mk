FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build

# PNR_EXE, the place and route engine, comes from tools/tools.mk, which the
# top Makefile includes first; every DEF reader and the pictures use openroad
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON ?= python3
PNR_EXE ?= openroad
VIEWER_EXE ?= openroad

POINT_DESIGN ?= ddm_point
TOP_DESIGN ?= ddm_top
POINT_NETLIST ?= $(BUILD_DIR)/$(POINT_DESIGN)/synth/$(POINT_DESIGN).v
POINT_SDC ?= $(BUILD_DIR)/$(POINT_DESIGN)/synth/$(POINT_DESIGN).sdc
TOP_NETLIST ?= $(BUILD_DIR)/$(TOP_DESIGN)/synth/$(TOP_DESIGN).v
TOP_SDC ?= $(BUILD_DIR)/$(TOP_DESIGN)/synth/$(TOP_DESIGN).sdc

# cell area over the scan netlist's, measured on the last run
#
# The partition is sized for its routed area, since the tree, the repairs
# and the hold buffers added 3.8% after placement and took a die sized for
# placement from 52.5% to 54.5%. The top's outline is set by the partitions
# and the spine, not by its area.
POINT_GROWTH ?= 1.10
TOP_GROWTH ?= 1.2

# partition height in stacks of 15.12 um
POINT_STACKS ?= 62

# the top's arm height in periods of 1.68 um
TOP_ARM ?= 28

# routed cell area over the placed, which the floorplan checks of a placed
# design apply before they judge its utilization
POINT_ROUTE_GROWTH ?= 1.05
TOP_ROUTE_GROWTH ?= 1.10

PLATFORM_COPY = $(BUILD_DIR)/platform/ihp-sg13g2
FLOW_SCRIPTS = $(FLOW_DIR)/scripts
HOOKS = $(wildcard $(FLOW_SCRIPTS)/*.tcl)

POINT_DIR = $(BUILD_DIR)/$(POINT_DESIGN)
POINT_RESULTS = $(POINT_DIR)/orfs/results/ihp-sg13g2/$(POINT_DESIGN)/base
TOP_DIR = $(BUILD_DIR)/$(TOP_DESIGN)
TOP_RESULTS = $(TOP_DIR)/orfs/results/ihp-sg13g2/$(TOP_DESIGN)/base
ABSTRACT_DIR = $(POINT_DIR)/abstract
# the partition's views at the top; ABSTRACT_DIR lets the top be placed before the partition is routed
POINT_VIEWS ?= $(POINT_DIR)/final

SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_COPY)/lef/$(sram).lef)
CELL_LEFS = $(PLATFORM_COPY)/lef/sg13g2_tech.lef $(PLATFORM_COPY)/lef/sg13g2_stdcell.lef
SLOW = slow_1p08V_125C
POINT_SLOW_LIBS = $(PLATFORM_COPY)/lib/sg13g2_stdcell_$(SLOW).lib \
  $(PLATFORM_COPY)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(SLOW).lib $(PLATFORM_COPY)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(SLOW).lib
TOP_SLOW_LIBS = $(PLATFORM_COPY)/lib/sg13g2_stdcell_$(SLOW).lib $(POINT_VIEWS)/$(POINT_DESIGN)_slow.lib \
  $(PLATFORM_COPY)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(SLOW).lib $(PLATFORM_COPY)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$(SLOW).lib

# pictures from the placed DEF: $(1) folder, $(2) LEFs, $(3) picture
PICTURE = cd $(1) && QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(2)" PICTURE_DEF=3_place.def PICTURE=$(3) \
  $(VIEWER_EXE) -exit -no_init $(FLOW_SCRIPTS)/picture.tcl > picture.log 2>&1

# $(1) level folder under flow/, $(2) level build folder
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(2)/orfs \
  FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) POINT_VIEWS=$(POINT_VIEWS) \
  POINT_DESIGN=$(POINT_DESIGN) TOP_DESIGN=$(TOP_DESIGN)

.PHONY: place-point place-top pictures floorplan-check abstract-point point-stage top-stage
.PHONY: route-point route-top point-from top-from views-point views-top handoff

# one stage of a level again from the databases of the last run, such as
# make point-stage STAGE=do-3_3_place_gp
point-stage:
	$(call ORFS,point,$(POINT_DIR)) $(STAGE)

top-stage:
	$(call ORFS,top,$(TOP_DIR)) $(STAGE)

$(PLATFORM_COPY)/.copied: $(FLOW_SCRIPTS)/platform.py
	$(PYTHON) $< --flow-home $(FLOW_HOME) --out $(PLATFORM_COPY)
	touch $@

# partition
# the growth figures above are inputs of the floorplans too
$(POINT_DIR)/floorplan/floorplan.json: $(POINT_NETLIST) $(FLOW_SCRIPTS)/floorplan.py $(PLATFORM_COPY)/.copied $(FLOW_DIR)/flow.mk
	$(PYTHON) $(FLOW_SCRIPTS)/floorplan.py point --netlist $(POINT_NETLIST) --design $(POINT_DESIGN) \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) --growth $(POINT_GROWTH) --stacks $(POINT_STACKS) --out $(POINT_DIR)/floorplan

place-point: $(POINT_DIR)/place/3_place.def

$(POINT_DIR)/place/3_place.def: $(POINT_DIR)/floorplan/floorplan.json $(POINT_SDC) $(FLOW_DIR)/point/config.mk $(HOOKS)
	rm -rf $(POINT_DIR)/orfs
	mkdir -p $(POINT_RESULTS) $(POINT_DIR)/place
	cp $(POINT_NETLIST) $(POINT_RESULTS)/1_2_yosys.v
	cp $(POINT_SDC) $(POINT_RESULTS)/1_2_yosys.sdc
	$(call ORFS,point,$(POINT_DIR)) -o $(POINT_RESULTS)/1_2_yosys.v -o $(POINT_RESULTS)/1_2_yosys.sdc place
	cp $(POINT_RESULTS)/3_place.odb $(POINT_RESULTS)/3_place.sdc $(POINT_DIR)/place/
	cd $(POINT_DIR)/place && PLATFORM_DIR=$(PLATFORM_COPY) REPORT_LIBS="$(POINT_SLOW_LIBS)" \
	  $(PNR_EXE) -exit $(FLOW_SCRIPTS)/place_report.tcl | tee place_report.log
	$(call PICTURE,$(POINT_DIR)/place,$(CELL_LEFS) $(SRAM_LEFS),$(POINT_DESIGN)_place.png)

# partition views for the top, one corner a session
abstract-point: $(ABSTRACT_DIR)/$(POINT_DESIGN).lef

$(ABSTRACT_DIR)/$(POINT_DESIGN).lef: $(POINT_DIR)/place/3_place.def
	rm -rf $(ABSTRACT_DIR)/orfs
	mkdir -p $(ABSTRACT_DIR)/orfs/results/ihp-sg13g2/$(POINT_DESIGN)/base
	cp $(POINT_DIR)/place/3_place.odb $(ABSTRACT_DIR)/orfs/results/ihp-sg13g2/$(POINT_DESIGN)/base/
	grep -v '^ *set_driving_cell' $(POINT_DIR)/place/3_place.sdc > $(ABSTRACT_DIR)/orfs/results/ihp-sg13g2/$(POINT_DESIGN)/base/3_place.sdc
	for corner in slow fast; do \
	  $(call ORFS,point,$(ABSTRACT_DIR)) ABSTRACT_SOURCE=3_place CORNERS=$$corner do-generate_abstract || exit 1; \
	done
	cp $(ABSTRACT_DIR)/orfs/results/ihp-sg13g2/$(POINT_DESIGN)/base/$(POINT_DESIGN).lef $(ABSTRACT_DIR)/orfs/results/ihp-sg13g2/$(POINT_DESIGN)/base/$(POINT_DESIGN)_*.lib $(ABSTRACT_DIR)/
	$(PYTHON) $(FLOW_SCRIPTS)/abstract_lef.py $(ABSTRACT_DIR)/$(POINT_DESIGN).lef

# top
$(TOP_DIR)/floorplan/floorplan.json: $(TOP_NETLIST) $(POINT_DIR)/floorplan/floorplan.json $(FLOW_SCRIPTS)/floorplan.py
	$(PYTHON) $(FLOW_SCRIPTS)/floorplan.py top --netlist $(TOP_NETLIST) --design $(TOP_DESIGN) \
	  --partition $(POINT_DIR)/floorplan/floorplan.json \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) --growth $(TOP_GROWTH) --arm $(TOP_ARM) --out $(TOP_DIR)/floorplan

place-top: $(TOP_DIR)/place/3_place.def

$(TOP_DIR)/place/3_place.def: $(TOP_DIR)/floorplan/floorplan.json $(POINT_VIEWS)/$(POINT_DESIGN).lef $(TOP_SDC) $(FLOW_DIR)/top/config.mk $(HOOKS)
	rm -rf $(TOP_DIR)/orfs
	mkdir -p $(TOP_RESULTS) $(TOP_DIR)/place
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call ORFS,top,$(TOP_DIR)) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_DIR)/place/
	cd $(TOP_DIR)/place && PLATFORM_DIR=$(PLATFORM_COPY) REPORT_LIBS="$(TOP_SLOW_LIBS)" \
	  $(PNR_EXE) -exit $(FLOW_SCRIPTS)/place_report.tcl | tee place_report.log
	$(call PICTURE,$(TOP_DIR)/place,$(CELL_LEFS) $(SRAM_LEFS) $(POINT_VIEWS)/$(POINT_DESIGN).lef,$(TOP_DESIGN)_place.png)

.PHONY: picture-point picture-top
picture-point:
	$(call PICTURE,$(POINT_DIR)/place,$(CELL_LEFS) $(SRAM_LEFS),$(POINT_DESIGN)_place.png)

picture-top:
	$(call PICTURE,$(TOP_DIR)/place,$(CELL_LEFS) $(SRAM_LEFS) $(POINT_VIEWS)/$(POINT_DESIGN).lef,$(TOP_DESIGN)_place.png)

pictures: picture-point $(if $(wildcard $(TOP_DIR)/place/3_place.def),picture-top)

.PHONY: floorplan-check-point floorplan-check-top
floorplan-check: floorplan-check-point floorplan-check-top

floorplan-check-point:
	$(PYTHON) $(FLOW_SCRIPTS)/check_floorplan.py --def $(POINT_DIR)/place/3_place.def \
	  --floorplan $(POINT_DIR)/floorplan/floorplan.json --config $(FLOW_DIR)/point/config.mk --lef $(CELL_LEFS) $(SRAM_LEFS) \
	  --growth $(POINT_ROUTE_GROWTH)

floorplan-check-top:
	$(PYTHON) $(FLOW_SCRIPTS)/check_floorplan.py --def $(TOP_DIR)/place/3_place.def \
	  --floorplan $(TOP_DIR)/floorplan/floorplan.json --config $(FLOW_DIR)/top/config.mk --lef $(CELL_LEFS) $(SRAM_LEFS) $(POINT_VIEWS)/$(POINT_DESIGN).lef \
	  --growth $(TOP_ROUTE_GROWTH)

# routing, both levels
#
# Each level runs on from its placed database through the tree, routing, fill
# and the final report to the GDS. A level can be run again from one stage on
# with the databases of the last run, such as make point-from FROM=grt, or
# only the hold repair on the routed database with FROM=eco.
STAGES_FROM_finish = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
STAGES_FROM_route = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(STAGES_FROM_finish)
STAGES_FROM_grt = do-5_1_grt $(STAGES_FROM_route)
STAGES_FROM_cts = do-4_1_cts do-4_cts $(STAGES_FROM_grt)
FROM ?= cts

POINT_FINAL = $(POINT_DIR)/final
TOP_FINAL = $(TOP_DIR)/final
POINT_ECO = $(POINT_DIR)/orfs/results/ihp-sg13g2/$(POINT_DESIGN)/eco
TOP_ECO = $(TOP_DIR)/orfs/results/ihp-sg13g2/$(TOP_DESIGN)/eco
POINT_KEEP = -o $(POINT_RESULTS)/1_2_yosys.v -o $(POINT_RESULTS)/1_2_yosys.sdc
TOP_KEEP = -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
FINAL_FILES = 6_final.def 6_final.gds 6_final.odb 6_final.v 6_final.sdc 6_final.spef

# $(1) results, $(2) final folder, $(3) LEFs, $(4) design
define collect
mkdir -p $(2)
cd $(1) && cp $(FINAL_FILES) $(2)/
cd $(2) && QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(3)" PICTURE_DEF=6_final.def PICTURE=$(4).png \
  $(VIEWER_EXE) -exit -no_init $(FLOW_SCRIPTS)/picture.tcl > picture.log 2>&1
endef

# hold repair on the routed database, a flow variant of its own
#
# The routed level is copied into the variant, repaired and routed again
# where it changed, and the final report and GDS are made there. The engine's
# run target hides its exit status, so the variant is emptied first and the
# report then fails unless the repair wrote its database.
ECO_HOLD_MARGIN ?= 0.08
ECO_INPUTS = 6_final.odb 6_final.sdc 6_final.spef

# $(1) level under flow/, $(2) level folder, $(3) base results, $(4) variant results
define eco
rm -rf $(4)
mkdir -p $(4)
cd $(3) && cp $(ECO_INPUTS) $(4)/
$(call ORFS,$(1),$(2)) FLOW_VARIANT=eco ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) DEF_READER=$(VIEWER_EXE) \
  RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco run > $(2)/eco.log 2>&1
test -f $(4)/6_1_fill.odb || { tail -20 $(2)/eco.log; exit 1; }
$(call ORFS,$(1),$(2)) FLOW_VARIANT=eco do-6_report do-gds
endef

route-point: $(POINT_FINAL)/6_final.gds views-point rules-point

$(POINT_FINAL)/6_final.gds: $(POINT_DIR)/place/3_place.def $(PROJECT_DIR)/tools/layout.mk $(PROJECT_DIR)/tools/layout_settings.tcl
	$(call ORFS,point,$(POINT_DIR)) $(POINT_KEEP) finish
	$(call eco,point,$(POINT_DIR),$(POINT_RESULTS),$(POINT_ECO))
	$(call collect,$(POINT_ECO),$(POINT_FINAL),$(CELL_LEFS) $(SRAM_LEFS),$(POINT_DESIGN))

point-from:
	$(if $(filter eco,$(FROM)),,$(call ORFS,point,$(POINT_DIR)) $(STAGES_FROM_$(FROM)))
	$(call eco,point,$(POINT_DIR),$(POINT_RESULTS),$(POINT_ECO))
	$(call collect,$(POINT_ECO),$(POINT_FINAL),$(CELL_LEFS) $(SRAM_LEFS),$(POINT_DESIGN))

TOP_PICTURE_LEFS = $(CELL_LEFS) $(SRAM_LEFS) $(POINT_VIEWS)/$(POINT_DESIGN).lef

route-top: $(TOP_FINAL)/6_final.gds views-top rules-top

$(TOP_FINAL)/6_final.gds: $(TOP_DIR)/place/3_place.def $(POINT_FINAL)/6_final.gds $(PROJECT_DIR)/tools/layout.mk $(PROJECT_DIR)/tools/layout_settings.tcl
	$(call ORFS,top,$(TOP_DIR)) $(TOP_KEEP) finish
	$(call eco,top,$(TOP_DIR),$(TOP_RESULTS),$(TOP_ECO))
	$(call collect,$(TOP_ECO),$(TOP_FINAL),$(TOP_PICTURE_LEFS),$(TOP_DESIGN))

top-from:
	$(if $(filter eco,$(FROM)),,$(call ORFS,top,$(TOP_DIR)) $(STAGES_FROM_$(FROM)))
	$(call eco,top,$(TOP_DIR),$(TOP_RESULTS),$(TOP_ECO))
	$(call collect,$(TOP_ECO),$(TOP_FINAL),$(TOP_PICTURE_LEFS),$(TOP_DESIGN))

# hand-off views of a routed level, one corner a session
#
# With several corners loaded, every view takes the slow corner's clock to
# output. The driving cell on the inputs would be counted into every arc of
# the views, so the SDC is read without it.
# $(1) level under flow/, $(2) final folder, $(3) design
define write_views
rm -rf $(2)/orfs
mkdir -p $(2)/orfs/results/ihp-sg13g2/$(3)/base
cd $(2) && cp 6_final.odb 6_final.spef orfs/results/ihp-sg13g2/$(3)/base/
grep -v '^ *set_driving_cell' $(2)/6_final.sdc > $(2)/orfs/results/ihp-sg13g2/$(3)/base/6_final.sdc
for corner in slow typ fast; do \
  $(call ORFS,$(1),$(2)) CORNERS=$$corner do-generate_abstract > $(2)/views_$$corner.log 2>&1 \
    || { tail -20 $(2)/views_$$corner.log; exit 1; }; \
done
cd $(2)/orfs/results/ihp-sg13g2/$(3)/base && cp $(3).lef $(3)_slow.lib $(3)_typ.lib $(3)_fast.lib $(2)/
endef

views-point: $(POINT_FINAL)/$(POINT_DESIGN).lef

$(POINT_FINAL)/$(POINT_DESIGN).lef: $(POINT_FINAL)/6_final.gds
	$(call write_views,point,$(POINT_FINAL),$(POINT_DESIGN))
	$(PYTHON) $(FLOW_SCRIPTS)/abstract_lef.py $@

# manufacturability rule counts on the routed DEF
.PHONY: rules-point rules-top
RULES = set -o pipefail; $(VIEWER_EXE) -python -exit $(FLOW_SCRIPTS)/rule_report.py

rules-point:
	$(RULES) --clocks core_clk --lef $(CELL_LEFS) $(SRAM_LEFS) --def $(POINT_FINAL)/6_final.def \
	  --places $(POINT_FINAL)/rule_places.txt 2>&1 | grep -v '^\[\|^OpenROAD\|^Features\|^This\|^Components' | tee $(POINT_FINAL)/rule_report.txt

views-top: $(TOP_FINAL)/$(TOP_DESIGN).lef

$(TOP_FINAL)/$(TOP_DESIGN).lef: $(TOP_FINAL)/6_final.gds
	$(call write_views,top,$(TOP_FINAL),$(TOP_DESIGN))
	$(PYTHON) $(FLOW_SCRIPTS)/abstract_lef.py $@ --top-metal-signals

rules-top:
	$(RULES) --clocks core_clk samp_clk reg_clk --lef $(CELL_LEFS) $(SRAM_LEFS) --def $(TOP_FINAL)/6_final.def \
	  --partition $(POINT_DESIGN) --partition-lef $(POINT_VIEWS)/$(POINT_DESIGN).lef --partition-def $(POINT_FINAL)/6_final.def \
	  --partition-clocks core_clk --places $(TOP_FINAL)/rule_places.txt 2>&1 \
	  | grep -v '^\[\|^OpenROAD\|^Features\|^This\|^Components' | tee $(TOP_FINAL)/rule_report.txt

# hand-off, both levels
HANDOFF ?= $(BUILD_DIR)/handoff

handoff: $(POINT_FINAL)/$(POINT_DESIGN).lef $(TOP_FINAL)/$(TOP_DESIGN).lef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for pair in $(POINT_DESIGN):ddm_point $(TOP_DESIGN):ddm_top; do \
	  level=$${pair%:*}; constraints=$${pair#*:}; \
	  final=$(BUILD_DIR)/$$level/final; \
	  cp $$final/6_final.gds $(HANDOFF)/$$level.gds; \
	  cp $$final/6_final.v $(HANDOFF)/$$level.v; \
	  NETLIST_DB=$$final/6_final.odb NETLIST_OUT=$(HANDOFF)/$${level}_physical.v \
	    $(PNR_EXE) -exit $(FLOW_SCRIPTS)/physical_netlist.tcl > $(HANDOFF)/$${level}_physical.log 2>&1 || exit 1; \
	  cp $$final/6_final.spef $(HANDOFF)/$$level.spef; \
	  cp $$final/6_final.sdc $(HANDOFF)/$$level.sdc; \
	  cp $$final/$$level.lef $$final/$${level}_slow.lib $$final/$${level}_typ.lib $$final/$${level}_fast.lib $(HANDOFF)/; \
	  cp $(FLOW_DIR)/constraints/$${constraints}_func.sdc $(HANDOFF)/$${level}_func.sdc; \
	  cp $(FLOW_DIR)/constraints/$${constraints}_shift.sdc $(HANDOFF)/$${level}_shift.sdc; \
	  cp $$final/rule_report.txt $(HANDOFF)/$${level}_rules.txt; \
	done
	ls -l $(HANDOFF)

# pin tables of the hand-off abstracts, committed under doc/
.PHONY: pin-tables
pin-tables: handoff
	$(PYTHON) $(PROJECT_DIR)/scripts/pin_table.py --lef $(HANDOFF)/$(TOP_DESIGN).lef --title "Pins of $(TOP_DESIGN)" \
	  --out $(PROJECT_DIR)/doc/pins_$(TOP_DESIGN).rst
	$(PYTHON) $(PROJECT_DIR)/scripts/pin_table.py --lef $(HANDOFF)/$(POINT_DESIGN).lef --title "Pins of $(POINT_DESIGN)" \
	  --out $(PROJECT_DIR)/doc/pins_$(POINT_DESIGN).rst

# routing along the top's arm: overflow by place at global routing, the nets
# across the arms, and the nets along them as sign-off extracted them against
# the global routes' estimate, once the top's sign-off run has written its
# parasitics
.PHONY: arm-report grt-estimates
TOP_REPORTS = $(TOP_DIR)/orfs/reports/ihp-sg13g2/$(TOP_DESIGN)/base
ARM_CONGESTION ?= global=$(TOP_REPORTS)/congestion.rpt
ARM_ESTIMATES ?= $(TOP_REPORTS)/grt_estimates.tsv
ARM_SPEF ?= $(BUILD_DIR)/signoff/$(TOP_DESIGN)/parasitics/slow_1p08V_125C.spef
ARM_DEF ?= $(TOP_FINAL)/6_final.def
ARM_OUT ?= $(TOP_FINAL)/arm_report.txt

arm-report:
	set -o pipefail; $(PYTHON) $(PROJECT_DIR)/scripts/arm_report.py --floorplan $(TOP_DIR)/floorplan/floorplan.json \
	  $(foreach report,$(ARM_CONGESTION),--congestion $(report)) --def $(ARM_DEF) \
	  --spef $(ARM_SPEF) --estimates $(ARM_ESTIMATES) | tee $(ARM_OUT)

# the same estimates from a saved global-route database and its guides, such
# as an earlier run's: make grt-estimates GRT_DB=.../5_1_grt.odb
GRT_DB ?= $(TOP_RESULTS)/5_1_grt.odb
GRT_ESTIMATES_DIR ?= $(TOP_DIR)/estimates

grt-estimates:
	mkdir -p $(GRT_ESTIMATES_DIR)
	GRT_DB=$(GRT_DB) GRT_GUIDES=$(dir $(GRT_DB))route.guide REPORTS_DIR=$(GRT_ESTIMATES_DIR) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
	  PLATFORM_DIR=$(PLATFORM_COPY) REPORT_LIBS="$(TOP_SLOW_LIBS)" \
	  $(PNR_EXE) -exit $(FLOW_SCRIPTS)/grt_estimates_db.tcl > $(GRT_ESTIMATES_DIR)/grt_estimates.log 2>&1 \
	  || { tail -5 $(GRT_ESTIMATES_DIR)/grt_estimates.log; exit 1; }
	tail -1 $(GRT_ESTIMATES_DIR)/grt_estimates.log

# the top's crowded gcell edges at global routing over its floorplan
.PHONY: congestion-map
congestion-map:
	$(PYTHON) $(PROJECT_DIR)/scripts/congestion_map.py --floorplan $(TOP_DIR)/floorplan/floorplan.json \
	  --congestion $(TOP_REPORTS)/congestion.rpt --out $(TOP_FINAL)/congestion_map.png \
	  --lef $(PLATFORM_COPY)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(PLATFORM_COPY)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
