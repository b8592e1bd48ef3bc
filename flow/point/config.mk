POINT_DESIGN ?= ddm_point
export DESIGN_NAME = $(POINT_DESIGN)
export DESIGN_NICKNAME = $(POINT_DESIGN)
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(BUILD_DIR)/platform/ihp-sg13g2

export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export FLOORPLAN_TCL = $(BUILD_DIR)/$(POINT_DESIGN)/floorplan/floorplan.tcl

# libraries, macros last
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
include $(BUILD_DIR)/$(POINT_DESIGN)/floorplan/floorplan.mk
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
# the macro hook draws the halos, so the macro placer adds no soft blockages
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/post_pdn.tcl

# placement
export PLACE_DENSITY = 0.62
# global placement pads every cell, so that the padded legalization moves cells little
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
# spare cells: a grid of 180 um, and of 90 um over the east column's lower half,
# where the sample register, the rotator and the steering registers stand
export SPARE_PITCH = 180
export SPARE_TIE_FANOUT = 8
export SPARE_DENSE = 0.83 0 1 0.45
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/capture_registers.tcl
# the reset trees are planned before the resize stage, which then leaves them alone
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/reset_tree.tcl
export RESET_TREE_ROOTS = core_rst_n
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export SCAN_CHAINS = 8
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# clock tree and repair
# The partition's share of the skew through both levels is kept small.
export CTS_SKEW = 0.2
include $(PROJECT_DIR)/tools/layout.mk
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/tree_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/tree_repair.tcl
# trunk cells with no free site off their strap may land on ordinary cells
export TRUNK_ACCESS_DISPLACE = $(POINT_TRUNK_DISPLACE)
export CLOCK_DELAY_PINS = u_*_ram*.u_macro/A_CLK
export CLOCK_DELAY_CELL = sg13g2_buf_2
export TREE_SDC = $(RESULTS_DIR)/1_2_yosys.sdc
# Sign-off reads the partition's slews at a median 1.1 times the estimates, so
# the stages before routing keep no margin, and the ECO holds the top's.
export ECO_REPAIR_DESIGN = 1
export ECO_SLEW_MARGIN = 25
export ECO_CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.05
# the SRAMs' hold checks at the fast corner need this margin to pass sign-off
export HOLD_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# the same, for the hooks of every stage
export SIGNAL_TOP_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_setup.tcl

# finish, with plain fill cells, since decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
