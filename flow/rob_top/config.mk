# Top level

export DESIGN_NAME = rob_top
export DESIGN_NICKNAME = rob_top
export PLATFORM = asap7

# Libraries, with the bank's views
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(BANK_ABSTRACT)/rob_bank.lef
export ADDITIONAL_LIBS = $(BANK_ABSTRACT)/rob_bank_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_ABSTRACT)/rob_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_ABSTRACT)/rob_bank_fast.lib
# The bank's GDS carries the register files as empty cells
export ADDITIONAL_GDS = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_size.tcl
export FLOORPLAN_ASPECT = 1.6
export FLOORPLAN_RING = 6
export FLOORPLAN_CHANNEL = 12
export FLOORPLAN_MIN_SPINE = 60
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
# Pin positions of release 1.1's abstract, which the chip's floorplan has
export TOP_PIN_POSITIONS = $(dir $(DESIGN_CONFIG))pin_positions.tsv
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_banks.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PRE_TAPCELL_TCL = $(FLOW_SCRIPTS)/top_keepout.tcl
export KEEPOUT_SIZE = 25
export KEEPOUT_X = 0.4
export KEEPOUT_Y = 0.5
export KEEPOUT_HALO = 3
export KEEPOUT_CLEARANCE = 1
export KEEPOUT_LAYERS = M1 M2 M3 M4 M5 M6 M7
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_hook.tcl
export SCAN_CLOCKS = clk cfg_clk
export SCAN_ASYNC_INPUTS = rst_n cfg_rst_n
export SCAN_CHAINS = 12
export SCAN_PORT_OFFSET = 0
export SCAN_LOCKUP_AT_END = 0
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.txt

# Spare cells, placed with the scan stitch: a cluster of RVT cells at each node
# of a grid over the spine. The grid is centred on the keep-out in x, so that
# the keep-out falls between two columns of clusters.
export SPARE_PREFIX = spare_
export SPARE_REGION = spine
export SPARE_PITCH_X = 42.0
export SPARE_PITCH_Y = 39.4
export SPARE_CENTER_X = $(KEEPOUT_X)
export SPARE_CELLS = SDFHx1_ASAP7_75t_R:4 ICGx1_ASAP7_75t_R:1 INVx2_ASAP7_75t_R:4 BUFx2_ASAP7_75t_R:2 \
    BUFx4_ASAP7_75t_R:1 NAND2x1_ASAP7_75t_R:3 NOR2x1_ASAP7_75t_R:3 AOI22x1_ASAP7_75t_R:2 \
    OAI22x1_ASAP7_75t_R:2 XOR2x1_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:2
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_TIE_FANOUT = 8

# Placement
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export SKIP_REPORT_METRICS = 1

# Clock tree and repair. The flow's repair after the tree is skipped, so that
# the hook can read every mode's constraints against the built tree first.
export TOP_CONSTRAINTS = $(dir $(DESIGN_CONFIG))../sdc/rob_top.sdc
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(PNR_CTS_ARGS)

# Margins in ps for repair from the tree on
export TOP_SETUP_MARGIN = 10
export TOP_HOLD_MARGIN = 10

# Global route, with the same repair in every mode
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_grt_report.tcl

# Detailed route and final report
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_fill.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_route_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_route_final.tcl
