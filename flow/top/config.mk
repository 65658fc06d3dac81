STLF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export STLF_ROOT

export DESIGN_NAME = stlf
export DESIGN_NICKNAME = stlf
export PLATFORM = asap7
export STLF_LEVEL = top

# hardened slice and descriptor macros
STLF_SLICE_LEF ?= $(STLF_ROOT)/build/slice/abstract/stlf_slice_route.lef
STLF_SLICE_LIB ?= $(STLF_ROOT)/build/top/views/stlf_slice.lib
export STLF_SLICE_LEF STLF_SLICE_LIB
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(STLF_SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(STLF_SLICE_LIB)

# With STLF_SLICE_TIMING = views the slice is timed by the views that its own flow
# wrote, one for each corner; else by the boundary model of its abstract.
STLF_SLICE_VIEWS ?= $(STLF_ROOT)/build/slice/views
ifeq ($(STLF_SLICE_TIMING),views)
STLF_CORNER_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_SLICE_LIB = $(STLF_SLICE_VIEWS)/stlf_slice_slow.lib
export FAST_SLICE_LIB = $(STLF_SLICE_VIEWS)/stlf_slice_fast.lib
else
STLF_CORNER_LIBS = $(ADDITIONAL_LIBS)
export SLOW_SLICE_LIB =
export FAST_SLICE_LIB =
endif
# the top's GDS holds the slice as drawn; the memories have no layout
export ADDITIONAL_GDS = $(STLF_SLICE_VIEWS)/stlf_slice.gds
export GDS_ALLOW_EMPTY = fake.*

# synthesis
# The slice comes from its Liberty view as a black box, so none of its RTL is read.
export VERILOG_FILES = $(filter-out $(wildcard $(STLF_ROOT)/rtl/stlf_slice*.sv) $(STLF_ROOT)/rtl/stlf_bank.sv, \
                         $(sort $(wildcard $(STLF_ROOT)/rtl/stlf*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(STLF_ROOT)/flow/top/synth_memories.tcl
export SDC_FILE = $(STLF_ROOT)/flow/sdc/stlf_func.sdc
export STLF_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 909

# same mapping and Vt mix as the slice
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(STLF_CORNER_LIBS) $(SLOW_SLICE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(STLF_CORNER_LIBS) $(FAST_SLICE_LIB)

# floorplan
# The outline is a 3:2 box less its north-east third, the notch that the scalar unit
# occupies, so the west column and the south arm are both a third of the box width
# (u) wide. The column holds the 6.144 um forward strip, a slice (130.336 um) and a
# strip of top logic on the notch side of S0 and S1, which S0's south buses take on
# their way to the hub. With the column only as wide as the slice, the global route
# overflowed there and at the notch's inner corner (5,600 to 7,300 at 138.24 um).
# u = 149.76 um on the 0.768 um slice grid leaves that strip 12 um wide, and makes
# the box 449.28 by 299.52 um and the spine under S2 and S3 65 um tall. The core keeps
# at least 1.08 um from the die, its edges on the row and site grid.
export DIE_AREA = 0 0 449.28 0 449.28 149.76 149.76 149.76 149.76 299.52 0 299.52
export CORE_AREA = 1.08 1.08 448.2 1.08 448.2 148.5 148.5 148.5 148.5 298.35 1.08 298.35
export FASTROUTE_TCL = $(STLF_ROOT)/flow/common/fastroute.tcl
export FOOTPRINT_TCL = $(STLF_ROOT)/flow/top/pins.tcl
export POST_FLOORPLAN_TCL = $(STLF_ROOT)/flow/top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(STLF_ROOT)/flow/top/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(STLF_ROOT)/flow/top/pdn.tcl
export POST_PDN_TCL = $(STLF_ROOT)/flow/top/pdn_release.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# trunk guides below M6 are cut to the pin reach after global routing
export STLF_TRUNK_GUIDES = 1

# placement
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
# Global placement leaves a few cells on S0's fragment path in the notch, which has
# no rows, and they are more than the stock 100 rows from the nearest free site.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1500 500}
# The flow passes that variable to the placement steps only, and repair buffers of the
# global route step need the same reach (flow/common/grt_before.tcl).
export STLF_GRT_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)
export PRE_GLOBAL_PLACE_TCL = $(STLF_ROOT)/flow/common/padding.tcl
# forward registers beside their pins, then the scan chains by location
export POST_GLOBAL_PLACE_TCL = $(STLF_ROOT)/flow/top/place_after.tcl
export PRE_RESIZE_TCL = $(STLF_ROOT)/flow/top/resize_before.tcl
export PRE_DETAIL_PLACE_TCL = $(STLF_ROOT)/flow/common/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(STLF_ROOT)/flow/common/padding.tcl

# scan: the top's own chains, the last of them in ring_clk, are the scan ports that
# are not passed on to the slices
export STLF_BLOCK_CHAINS = 64
export STLF_SCAN_LIMIT = 500
# each own chain starts behind a port buffer that the second stitch keeps
export STLF_SCAN_IN_BUFFER = 1

# clock tree
# The top's tree of clk is built by the project's own hook (flow/top/clock_tree.tcl):
# a root beside the port, buffer chains over the rows to nine regions, a tree of equal
# depth in each, and a trunk to each slice clock pin, padded until every region's and
# slice's mean register arrival meets the latest. The tree builder's H-tree over the
# L put branch points on the slices and in the notch, and its registers spread from
# 459 to 733 ps at SS (mean 619 ps); the own tree holds them within 452 to 495 ps. The
# tree builder still builds ring_clk, and its leaves then get delay buffers until each
# meets the latest (flow/common/clock_pad.tcl): its tree spread the top's 348 ring
# registers from 335.5 to 545.7 ps at SS. The descriptor macros leave the tree and join
# the register tree afterwards, as the banks do in the slice.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export PRE_CTS_TCL = $(STLF_ROOT)/flow/top/clock_tree.tcl
export POST_CTS_TCL = $(STLF_ROOT)/flow/common/cts_after.tcl
export STLF_TRUNK_BLOCKS = stlf_slice
export STLF_SPLIT_CLOCKS = ring_clk
export STLF_PAD_CLOCKS = ring_clk
export STLF_SCAN_EN_REPAIR = 1
# each clock gate's scan enable on a buffer among its 16 nearest gates
export STLF_SCAN_EN_GROUP = 16
# Slews are repaired 20% inside their limits, since routed wires add to the estimate
# and the slice inputs' limit is only 60 ps.
export SLEW_MARGIN = 20
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_size 10 -macro_clustering_max_diameter 50 -clk_nets ring_clk

# routing
export PRE_GLOBAL_ROUTE_TCL = $(STLF_ROOT)/flow/common/grt_before.tcl
export POST_GLOBAL_ROUTE_TCL = $(STLF_ROOT)/flow/common/grt_after.tcl
export SKIP_REPORT_METRICS = 1

# The trunks are held out of the route of every net and of the repair that follows it,
# which runs at 30% of the failing endpoints (all of them took 78 minutes).
export STLF_TRUNK_HELD = 1
export STLF_GRT_TNS_PERCENT = 30

# The kit has no antenna rules and no diode cell (GRT-0246), so the repair has nothing
# to insert. At the top its check had not ended after more than an hour.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_FILLCELL_TCL = $(STLF_ROOT)/flow/common/stale_nets.tcl
export PRE_FINAL_REPORT_TCL = $(STLF_ROOT)/flow/top/final_before.tcl
