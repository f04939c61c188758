# Bank partition

export DESIGN_NAME = rob_bank
export DESIGN_NICKNAME = rob_bank
export PLATFORM = asap7

# Libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/bank_size.tcl
export FLOORPLAN_TARGET_UTIL = 0.54
# Growth from the scan netlist to the routed bank, as measured on the first
# routed bank: 3,031 um2 of cells and taps against 2,649 um2 of synthesized
# cells with their scan flops
export FLOORPLAN_GROWTH = 0.144
export FLOORPLAN_ASPECT = 0.91
export FLOORPLAN_MAX_ASPECT = 2.0
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/bank_pins.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/bank_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/bank_macros.tcl
export MACRO_CHANNEL_GAP = 4
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/bank_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_hook.tcl
export SCAN_CLOCKS = clk
export SCAN_CHAINS = 12
export SCAN_PORT_OFFSET = 0
export SCAN_LOCKUP_AT_END = 1
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.txt

# Spare cells, placed with the scan stitch: a cluster of RVT cells at each node
# of a grid over the logic area between the pin edge and the macros
export SPARE_PREFIX = spare_
export SPARE_REGION = logic
export SPARE_PITCH_X = 45.6
export SPARE_PITCH_Y = 27.3
export SPARE_CELLS = SDFHx1_ASAP7_75t_R:4 ICGx1_ASAP7_75t_R:1 INVx2_ASAP7_75t_R:4 BUFx2_ASAP7_75t_R:2 \
    BUFx4_ASAP7_75t_R:1 NAND2x1_ASAP7_75t_R:3 NOR2x1_ASAP7_75t_R:3 AOI22x1_ASAP7_75t_R:2 \
    OAI22x1_ASAP7_75t_R:2 XOR2x1_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:2
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_TIE_FANOUT = 8

# Placement
export PLACE_DENSITY = 0.62
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export SKIP_REPORT_METRICS = 1

# Clock tree and repair. The flow's own repair after the tree is skipped, so that
# the hook can read every mode's constraints against the built tree first.
export BANK_CONSTRAINTS = $(dir $(DESIGN_CONFIG))../sdc/rob_bank.sdc
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/bank_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/bank_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Margins in ps for repair from the tree on. They have names of their own,
# since the flow's margins would also reach the repair in the floorplan stage.
# Sign-off reads the register nets without their wires and then finds up to
# 16 ps less hold on some macro data pins, which the ECO closes.
export BANK_SETUP_MARGIN = 10
export BANK_HOLD_MARGIN = 15

# Global route, with the same repair in every mode
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/bank_route_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/bank_route_grt_report.tcl

# Detailed route and final report
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/bank_route_fill.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/bank_route_final.tcl
