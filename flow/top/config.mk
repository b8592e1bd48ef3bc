POINT_DESIGN ?= ddm_point
TOP_DESIGN ?= ddm_top
export DESIGN_NAME = $(TOP_DESIGN)
export DESIGN_NICKNAME = $(TOP_DESIGN)
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(BUILD_DIR)/platform/ihp-sg13g2

export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export FLOORPLAN_TCL = $(BUILD_DIR)/$(TOP_DESIGN)/floorplan/floorplan.tcl
# the routed partition's views; the placed ones (build/ddm_point/abstract) serve an early top
POINT_VIEWS ?= $(BUILD_DIR)/$(POINT_DESIGN)/final
PARTITION = $(POINT_VIEWS)

# libraries, the partition's views and the macros last
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(PARTITION)/$(POINT_DESIGN).lef $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
POINT_GDS ?= $(BUILD_DIR)/$(POINT_DESIGN)/final/6_final.gds
export ADDITIONAL_GDS = $(POINT_GDS) $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PARTITION)/$(POINT_DESIGN)_slow.lib \
  $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PARTITION)/$(POINT_DESIGN)_fast.lib \
  $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PARTITION)/$(POINT_DESIGN)_typ.lib \
  $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
include $(BUILD_DIR)/$(TOP_DESIGN)/floorplan/floorplan.mk
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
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
# spare cells: a grid of 180 um over the hub's east part beside both SRAMs,
# x 1,611 to 1,733 um, and of 90 um over the hub's middle, where the readout
# and its CRC stand, and at the arm's east end, at the record output registers
export SPARE_PITCH = 180
export SPARE_TIE_FANOUT = 8
export SPARE_AREA = 0.5008 0 0.5388 1
export SPARE_DENSE = 0.4612 0.46 0.5388 0.62 0.94 0.487 0.98 0.513
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/capture_registers.tcl
# the reset trees are planned before the resize stage, which then leaves them alone
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/reset_tree.tcl
export RESET_TREE_ROOTS = u_core_reset_sync u_samp_reset_sync u_reg_reset_sync
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export SCAN_CHAINS = 6
# strips of the hub and the arm would run each chain the whole height
export SCAN_ORDER = hilbert
# no chain may end on any stage of a synchronizer but its last, and the input
# FIFO's pointer synchronizers are four stages long
export SCAN_END_EXCLUDE = *stage\[*\]*
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# clock tree and repair
# A bound of 0.2 ns let the top's own registers spread over 0.61 ns once the
# flow took the kit's via resistance, which left no room for the copies.
CTS_SKEW = 0.15
include $(PROJECT_DIR)/tools/layout.mk
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/tree_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/tree_repair.tcl
export CLOCK_DELAY_PINS = u_point*/core_clk u_*_ram.u_macro/A_CLK u_rec_ram.u_macro/B_CLK
export CLOCK_DELAY_CELL = sg13g2_buf_2
# the copies' flops came 0.69 ns before the top's latest with one buffer, and
# 0.70 ns with two once the flow took the kit's via resistance, so they get three
export CLOCK_DELAY_TWICE = u_point*/core_clk
export CLOCK_DELAY_MORE = 2
# a delay buffer beside the hub's west edge found no free site within 12
export TRUNK_ACCESS_SITES = 40
# with the ports' hold margin, a leaf buffer in the arm that found no free site
# was legalized back under its strap and left a 1.92 um Metal3 jog on its
# trunk, so such cells may land on ordinary cells
export TRUNK_ACCESS_DISPLACE = 1
export TREE_SDC = $(RESULTS_DIR)/1_2_yosys.sdc
# Sign-off reads slews at a median 1.3 to 1.4 times the placement estimates
# after the tree, so the repairs before routing aim 30% under the limits.
export TREE_REPAIR_DESIGN = 1
export SLEW_MARGIN = 30
# design rules again on the routed top's extracted parasitics, in the hold ECO
export ECO_REPAIR_DESIGN = 1
# Sign-off's maximum RC reads slews up to 1.17 times the flow's extraction and
# capacitance 1.12 times, so the ECO aims 25% and 20% under the limits, which
# keeps every slew at least 10% under its limit at sign-off.
export ECO_SLEW_MARGIN = 25
export ECO_CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.05
# the SRAMs' hold checks at the fast corner need this margin to pass sign-off
export HOLD_SLACK_MARGIN = 0.1

# routing
# The hub's columns beside the turned SRAMs are too narrow for the SRAMs'
# own buses on Metal2 and Metal4, so the top routes signals on TopMetal1 too,
# over the SRAMs between the supply straps.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# the same, for the hooks of every stage
export SIGNAL_TOP_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_setup.tcl
# The hook writes the global routes' estimate of every net. Its wire-length
# repair served the arm of 40.32 um, where the router jogged long nets along
# the crowded arm (326 buffers, run 007). With the arm of 47.04 um sign-off
# read a worst slew of 0.75 ns without it (run 009), so it is off.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl
export GRT_REPAIR_DESIGN = 0
export GRT_MAX_WIRE_LENGTH = 600

# finish, with plain fill cells, since decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
