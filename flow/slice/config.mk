STLF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export STLF_ROOT

export DESIGN_NAME = stlf_slice
export DESIGN_NICKNAME = stlf_slice
export PLATFORM = asap7
export STLF_LEVEL = slice

# synthesis
SLICE_RTL ?= $(sort $(wildcard $(STLF_ROOT)/rtl/stlf_slice*.sv)) \
             $(STLF_ROOT)/rtl/stlf_bank.sv \
             $(STLF_ROOT)/rtl/stlf_ring_node.sv \
             $(STLF_ROOT)/rtl/stlf_icg.sv \
             $(STLF_ROOT)/rtl/stlf_sync.sv
export VERILOG_FILES = $(SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(STLF_ROOT)/flow/sdc/stlf_slice_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# The stock adder cells are left out and abc maps the coarse netlist with its speed
# script, because that mapping reaches the 909 ps clock at this size where the stock
# one does not. LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical libraries for the typical timing view only, which sign-off of the top reads
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The outline comes from synthesis (make slice-outline). With ENTRIES at 19 the cells,
# with scan flops and the padding of the listed cells, and the banks (817 um2) need
# a core 128.1 um wide and 82.1 um tall at 52% by that estimate. At ENTRIES 24 the
# estimate asked for 88.8 um and 320 rows (86.4 um) gave 52.0% at global placement,
# so the core here is the estimate scaled by the same 0.973: 296 rows (79.92 um). That
# holds the bank stack (4 x 16.8 um plus halos, 69.4 um) and the 1,126 south pins at two M5 tracks
# each (108 um of the 128 um edge). Width and height are 0.032 um over a multiple of
# 0.256 um, so the reserved M6 and M7 tracks line up with the top's in R0 and in
# either mirror.
export DIE_AREA ?= 0 0 130.336 82.208
export CORE_AREA ?= 1.080 1.080 129.222 81.000
export FASTROUTE_TCL = $(STLF_ROOT)/flow/common/fastroute.tcl
export FOOTPRINT_TCL = $(STLF_ROOT)/flow/slice/pins.tcl
export POST_FLOORPLAN_TCL = $(STLF_ROOT)/flow/slice/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(STLF_ROOT)/flow/slice/macros.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(STLF_ROOT)/flow/slice/pdn.tcl
export POST_PDN_TCL = $(STLF_ROOT)/flow/slice/power_straps.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5

# trunk guides below M5 are cut to the pin reach after global routing
export STLF_TRUNK_GUIDES = 1

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export PRE_GLOBAL_PLACE_TCL = $(STLF_ROOT)/flow/common/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(STLF_ROOT)/flow/common/scan_stitch.tcl
export PRE_RESIZE_TCL = $(STLF_ROOT)/flow/common/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(STLF_ROOT)/flow/common/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(STLF_ROOT)/flow/common/padding.tcl

# Slew is repaired with a margin, since the routed wires load long nets more than the
# estimate does (0.405 ns on a scan enable net of 103 pins, against 0.32 ns).
export SLEW_MARGIN = 20

# clock tree
# Timing repair after the tree runs in the hook, once the bank clock pins are back
# and the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export PRE_CTS_TCL = $(STLF_ROOT)/flow/common/cts_before.tcl
export POST_CTS_TCL = $(STLF_ROOT)/flow/common/cts_after.tcl
# Every clock gate drives its registers itself once the tree stands, as an SLVT ICGx5
# with delay buffers ahead of its clock pin, so that its enable is captured as late as
# its registers allow (flow/common/gate_direct.tcl). The builder's gated branches
# (ICGx1 and two BUFx24 levels) clocked the gates 113 ps before their registers.
export STLF_DIRECT_GATES = *
export STLF_DIRECT_MASTER = ICGx5_ASAP7_75t_SL
# A gate takes at most 24 register clock pins within a box of 35 um half perimeter, and
# a copy of the gate takes each further group, for sign-off's clock pin slew at TT.
export STLF_DIRECT_FANOUT = 24
export STLF_DIRECT_SPAN = 35

# routing
# Trunks are routed on M5 and M6 first and their guides kept, then every net with the
# leaves free (flow/common/grt_before.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(STLF_ROOT)/flow/common/grt_before.tcl
export POST_GLOBAL_ROUTE_TCL = $(STLF_ROOT)/flow/common/grt_after.tcl
export SKIP_REPORT_METRICS = 1
export PRE_FILLCELL_TCL = $(STLF_ROOT)/flow/common/stale_nets.tcl
export PRE_FINAL_REPORT_TCL = $(STLF_ROOT)/flow/common/final_rc.tcl

# scan: every scan port is the slice's own, the last chain in ring_clk
export STLF_BLOCK_CHAINS = 0
export STLF_SCAN_LIMIT = 500
