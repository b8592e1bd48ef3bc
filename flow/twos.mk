# two's complement sample code, a metal-only change of the release
#
# The routed partition of the release is copied into a flow variant of its
# own, its spares are rewired by eco/twos/eco.tcl and the touched nets
# routed again, and its final report, GDS and views are made there. The top
# is the release's routed top, reported and merged again around the changed
# partition.
TWOS_DIR = $(BUILD_DIR)/twos
TWOS_POINT = $(TWOS_DIR)/ddm_point/final
TWOS_TOP = $(TWOS_DIR)/ddm_top/final
POINT_TWOS_RESULTS = $(POINT_DIR)/orfs/results/ihp-sg13g2/ddm_point/twos
TOP_TWOS_RESULTS = $(TOP_DIR)/orfs/results/ihp-sg13g2/ddm_top/twos
# a spare beyond the fine grid's pitch stops the change
ECO_SPARE_REACH ?= 90
TWOS_VIEWS = POINT_VIEWS=$(TWOS_POINT) POINT_GDS=$(TWOS_POINT)/6_final.gds

.PHONY: twos-point twos-top
twos-point: $(TWOS_POINT)/ddm_point.lef
twos-top: $(TWOS_TOP)/6_final.gds

$(TWOS_POINT)/6_final.gds: $(POINT_FINAL)/6_final.gds $(PROJECT_DIR)/eco/twos/eco.tcl
	rm -rf $(POINT_TWOS_RESULTS)
	mkdir -p $(POINT_TWOS_RESULTS)
	cd $(POINT_FINAL) && cp 6_final.odb 6_final.sdc 6_final.spef $(POINT_TWOS_RESULTS)/
	$(call ORFS,point,$(POINT_DIR)) FLOW_VARIANT=twos RUN_SCRIPT=$(PROJECT_DIR)/eco/twos/eco.tcl \
	  ECO_SPARE_REACH=$(ECO_SPARE_REACH) RUN_LOG_NAME_STEM=6_twos run > $(POINT_DIR)/twos.log 2>&1
	test -f $(POINT_TWOS_RESULTS)/6_1_fill.odb || { tail -20 $(POINT_DIR)/twos.log; exit 1; }
	grep '^eco:' $(POINT_DIR)/twos.log
	$(call ORFS,point,$(POINT_DIR)) FLOW_VARIANT=twos do-6_report do-gds
	$(call collect,$(POINT_TWOS_RESULTS),$(TWOS_POINT),$(CELL_LEFS) $(SRAM_LEFS),ddm_point)

$(TWOS_POINT)/ddm_point.lef: $(TWOS_POINT)/6_final.gds
	$(call write_views,point,$(TWOS_POINT),ddm_point)
	$(PYTHON) $(FLOW_SCRIPTS)/abstract_lef.py $@

$(TWOS_TOP)/6_final.gds: $(TOP_FINAL)/6_final.gds $(TWOS_POINT)/ddm_point.lef
	rm -rf $(TOP_TWOS_RESULTS)
	mkdir -p $(TOP_TWOS_RESULTS)
	cp $(TOP_FINAL)/6_final.odb $(TOP_TWOS_RESULTS)/6_1_fill.odb
	cp $(TOP_FINAL)/6_final.sdc $(TOP_TWOS_RESULTS)/6_1_fill.sdc
	cp $(TOP_FINAL)/6_final.sdc $(TOP_TWOS_RESULTS)/6_final.sdc
	$(call ORFS,top,$(TOP_DIR)) $(TWOS_VIEWS) FLOW_VARIANT=twos do-6_report do-gds
	$(call collect,$(TOP_TWOS_RESULTS),$(TWOS_TOP),$(CELL_LEFS) $(SRAM_LEFS) $(TWOS_POINT)/ddm_point.lef,ddm_top)

# manufacturability rule counts of the changed partition
.PHONY: rules-twos
rules-twos:
	$(RULES) --clocks core_clk --lef $(CELL_LEFS) $(SRAM_LEFS) --def $(TWOS_POINT)/6_final.def \
	  --places $(TWOS_POINT)/rule_places.txt 2>&1 | grep -v '^\[\|^OpenROAD\|^Features\|^This\|^Components' | tee $(TWOS_POINT)/rule_report.txt

# the top's own layout is the release's: the change lies inside the partition
TWOS_FROZEN_DEF ?= $(TWOS_TOP)/6_final.def
.PHONY: twos-top-frozen
twos-top-frozen:
	cmp $(TOP_FINAL)/6_final.def $(TWOS_FROZEN_DEF) && echo "twos-top-frozen: PASS, the variant's top DEF is the release's"
