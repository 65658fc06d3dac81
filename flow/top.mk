TOP_BUILD := $(CURDIR)/build/top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/stlf/base
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_CPUS ?= 10-13
# The platform sets DONT_USE_CELLS without ?=, so it goes on the command line.
TOP_FLOW = TMPDIR=/tmp taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(TOP_BUILD) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(TOP_DONT_USE)'
# Detailed routing takes fourteen threads, always the same number so that it repeats, and
# never runs beside the slice's: on the fourteenth pass the top's on seven threads held 31
# GB from its first iteration on, the slice's grew from 14 to 27 GB in a stubborn-tile
# iteration, and the top's was killed for memory.
TOP_ROUTE_CPUS ?= 0-13
TOP_ROUTE_FLOW = TMPDIR=/tmp taskset -c $(TOP_ROUTE_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(TOP_BUILD) \
	NUM_CORES=14 \
	DONT_USE_CELLS='$(TOP_DONT_USE)'
# The ECO's detailed route of the touched nets takes eight threads: on fourteen, the
# seventh pass's grew from 31 to 45 GB and was killed.
TOP_ECO_ROUTE_CPUS ?= 0-7
TOP_ECO_ROUTE_FLOW = TMPDIR=/tmp taskset -c $(TOP_ECO_ROUTE_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(TOP_BUILD) \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_OPENROAD = TMPDIR=/tmp taskset -c $(TOP_CPUS) openroad -threads 4 -no_init -exit
TOP_ENV = STLF_ROOT=$(CURDIR) STLF_LEVEL=top PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	STLF_RESULTS=$(TOP_RESULTS) STLF_REPORTS=$(TOP_BUILD)/checks
TOP_SLICE_LEF ?= $(CURDIR)/build/slice/abstract/stlf_slice_route.lef
TOP_SLICE_LIB := $(TOP_BUILD)/views/stlf_slice.lib

.PHONY: top-slice-view top-synth top-floorplan top-place top-timing check-floorplan-top \
	check-floorplan-top-fault top-image top-final top-eco top-rules block-image top-port-skew \
	top-final-synth top-final-place top-final-cts top-final-grt

# boundary model of the slice from its abstract, until the slice writes timing views
$(TOP_SLICE_LIB): $(TOP_SLICE_LEF) flow/top/slice_view.tcl
	mkdir -p $(dir $@)
	$(TOP_ENV) STLF_SLICE_LEF=$(TOP_SLICE_LEF) STLF_SLICE_VIEW=$@ $(TOP_OPENROAD) flow/top/slice_view.tcl

top-slice-view: $(TOP_SLICE_LIB)

top-synth: $(TOP_SLICE_LIB)
	$(TOP_FLOW) STLF_SLICE_LEF=$(TOP_SLICE_LEF) synth

top-floorplan: top-synth
	$(TOP_FLOW) STLF_SLICE_LEF=$(TOP_SLICE_LEF) floorplan

top-place: top-floorplan
	$(TOP_FLOW) STLF_SLICE_LEF=$(TOP_SLICE_LEF) place

# worst paths and slack of both modes at the slow corner on the placed database
top-timing:
	mkdir -p $(TOP_BUILD)/checks
	for mode in func shift; do \
		$(TOP_ENV) STLF_MODE=$$mode STLF_SLICE_LIB=$(TOP_SLICE_LIB) STLF_DB=$(TOP_RESULTS)/3_place.odb \
			$(TOP_OPENROAD) flow/top/report_place.tcl || exit 1; \
	done

TOP_CHECK_DB ?= $(firstword $(wildcard $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/2_floorplan.odb) $(TOP_RESULTS)/3_place.odb)

check-floorplan-top:
	mkdir -p $(TOP_BUILD)/checks
	$(TOP_ENV) STLF_SLICE_LEF=$(TOP_SLICE_LEF) STLF_DB=$(TOP_CHECK_DB) $(TOP_OPENROAD) flow/top/check_floorplan.tcl

# the check must fail on a copy of the floorplan broken on purpose
check-floorplan-top-fault:
	mkdir -p $(TOP_BUILD)/checks/fault
	$(TOP_ENV) STLF_DB=$(TOP_CHECK_DB) STLF_BROKEN=$(TOP_BUILD)/checks/fault/broken.odb \
		$(TOP_OPENROAD) flow/top/break_floorplan.tcl
	if $(TOP_ENV) STLF_REPORTS=$(TOP_BUILD)/checks/fault STLF_DB=$(TOP_BUILD)/checks/fault/broken.odb \
		$(TOP_OPENROAD) flow/top/check_floorplan.tcl; then \
		echo "check-floorplan-top passed a broken floorplan"; exit 1; \
	fi

top-image:
	$(TOP_ENV) STLF_DB=$(TOP_RESULTS)/3_place.odb STLF_IMAGE=$(CURDIR)/runs/top_place.png \
		QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) flow/top/save_image.tcl

# the full pass: every stage with the slice's final abstract and its timing views
TOP_VIEWS_ARGS = STLF_SLICE_LEF=$(SLICE_VIEWS)/stlf_slice_route.lef \
	STLF_SLICE_LIB=$(SLICE_VIEWS)/stlf_slice_slow.lib STLF_SLICE_TIMING=views
top-final-synth:
	$(TOP_FLOW) $(TOP_VIEWS_ARGS) synth

top-final-place: top-final-synth
	$(TOP_FLOW) $(TOP_VIEWS_ARGS) floorplan
	$(TOP_FLOW) $(TOP_VIEWS_ARGS) place
	$(TOP_FLOW) $(TOP_VIEWS_ARGS) place_repair_timing
	cp -p $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb

top-final-cts: top-final-place
	$(TOP_FLOW) $(TOP_VIEWS_ARGS) cts

top-final-grt: top-final-cts
	$(TOP_FLOW) $(TOP_VIEWS_ARGS) grt

top-final: top-final-grt
	$(TOP_ROUTE_FLOW) $(TOP_VIEWS_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/top/detail_route.tcl \
		RUN_LOG_NAME_STEM=5_2_route
	$(TOP_FLOW) $(TOP_VIEWS_ARGS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_FLOW) $(TOP_VIEWS_ARGS) finish

# timing ECO on the filled layout, the slice's script on the top's database, in the
# flow variant eco1; a second round on its routed layout, read on sign-off's own
# extraction of it, in the flow variant eco, whose final database sign-off and the
# project's checks read
TOP_ECO1 := $(TOP_BUILD)/results/asap7/stlf/eco1
TOP_FINAL := $(TOP_BUILD)/results/asap7/stlf/eco
top-eco: top-final
	$(MAKE) --no-print-directory $(TOP_FINAL)/6_final.gds

# Hold misses that the setup ECO leaves are taken by slower flavours of the same
# footprint, where setup keeps TOP_ECO_SETUP_GUARD ps. What only added delay mends gets
# hold buffers with TOP_ECO_ROUTE_HOLD_MARGIN ps, routed with the nets that they split
# (flow/top/eco_route.tcl). The load port registers of the spine are clocked about 60
# ps after the mean register arrival at FF, against which the inputs' minimum delay
# counts, and lost some 20 ps of hold from global to detailed route.
TOP_ECO_HOLD_MARGIN ?= 5
TOP_ECO_SETUP_GUARD ?= 10
TOP_ECO_ROUTE_HOLD_MARGIN ?= 10
# The routed ECO also sizes cells for setup to TOP_ECO_SETUP_MARGIN ps, and gives slice
# pins TOP_ECO_BLOCK_HOLD_MARGIN ps of hold, for the gap between the slice's timing view
# and flat timing (flow/top/eco_route.tcl).
TOP_ECO_SETUP_MARGIN ?= 20
TOP_ECO_BLOCK_HOLD_MARGIN ?= 25
# The second round gives endpoints of paths out of a slice TOP_ECO_SLICE_OUT_HOLD_MARGIN
# ps of hold in the top's view, for the gap to flat timing (flow/top/eco_slew.tcl): on
# the tenth pass's layout the top's view read +12.2 ps at FF at S2's landing register
# landing[9], flat timing -1.5 ps. Its
# flavour swaps for setup take paths under TOP_ECO_VT_SETUP_MARGIN ps at SS and keep
# TOP_ECO_VT_HOLD_GUARD ps of hold at FF (flow/top/eco_setup_vt.tcl). They read the
# same extraction as sign-off; the setup margin covers the port budgets of flat timing,
# which count from a register inside a slice, about 7 ps later than sign-off's
# (ld2_addr[43] on the eleventh pass: +5.3 ps in sign-off, -1.7 ps flat).
TOP_ECO_SLICE_OUT_HOLD_MARGIN ?= 20
TOP_ECO_VT_SETUP_MARGIN ?= 10
TOP_ECO_VT_HOLD_GUARD ?= 5

# The ECO's detailed route in flow variant $(1), its logs named from $(2): the nets that
# it touched first, started again with the nets at which the router stopped with
# DRT-1231 cleared as well, up to four starts while each stop comes within 20 minutes,
# then every net from its guides.
# The stops of the tenth pass came 50 minutes in, those of the eleventh 3 minutes in.
define top_eco_detail
	rm -f $(TOP_BUILD)/results/asap7/stlf/$(1)/eco_route_extra_nets.txt $(TOP_BUILD)/results/asap7/stlf/$(1)/eco_route_done
	for try in 1 2 3 4; do \
		start=$$(date +%s); \
		if STLF_ECO_EXTRA_NETS=$(TOP_BUILD)/results/asap7/stlf/$(1)/eco_route_extra_nets.txt \
			STLF_ECO_ROUTE_LOG=$(TOP_BUILD)/logs/asap7/stlf/$(1)/$(or $(2),eco_route_detail)_$$try.log \
			$(TOP_ECO_ROUTE_FLOW) $(TOP_VIEWS_ARGS) FLOW_VARIANT=$(1) run \
			RUN_SCRIPT=$(CURDIR)/flow/top/eco_route_detail.tcl RUN_LOG_NAME_STEM=$(or $(2),eco_route_detail)_$$try; then \
			touch $(TOP_BUILD)/results/asap7/stlf/$(1)/eco_route_done; break; \
		fi; \
		grep -q "nets added to" $(TOP_BUILD)/logs/asap7/stlf/$(1)/$(or $(2),eco_route_detail)_$$try.log || exit 1; \
		test $$(( $$(date +%s) - start )) -lt 1200 || break; \
	done; \
	test -f $(TOP_BUILD)/results/asap7/stlf/$(1)/eco_route_done || \
		STLF_ECO_EXTRA_NETS=$(TOP_BUILD)/results/asap7/stlf/$(1)/eco_route_extra_nets.txt STLF_ECO_ROUTE_ALL=1 \
		STLF_ECO_ROUTE_LOG=$(TOP_BUILD)/logs/asap7/stlf/$(1)/$(or $(2),eco_route_detail)_all.log \
		$(TOP_ROUTE_FLOW) $(TOP_VIEWS_ARGS) FLOW_VARIANT=$(1) run \
		RUN_SCRIPT=$(CURDIR)/flow/top/eco_route_detail.tcl RUN_LOG_NAME_STEM=$(or $(2),eco_route_detail)_all
endef

$(TOP_ECO1)/6_final.gds: $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_final.spef flow/slice/eco_timing.tcl \
		flow/top/eco_hold_vt.tcl flow/top/eco_route.tcl flow/top/hold_delay.tcl flow/top/slew_size.tcl \
		flow/top/eco_route_detail.tcl
	env $(TOP_ENV) STLF_ECO_BASE=$(TOP_RESULTS) $(TOP_FLOW) $(TOP_VIEWS_ARGS) FLOW_VARIANT=eco1 run \
		RUN_SCRIPT=$(CURDIR)/flow/slice/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing
	env $(TOP_ENV) STLF_ECO_BASE=$(TOP_RESULTS) STLF_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
		STLF_ECO_SETUP_GUARD=$(TOP_ECO_SETUP_GUARD) $(TOP_FLOW) $(TOP_VIEWS_ARGS) FLOW_VARIANT=eco1 run \
		RUN_SCRIPT=$(CURDIR)/flow/top/eco_hold_vt.tcl RUN_LOG_NAME_STEM=eco_hold_vt
	env $(TOP_ENV) STLF_ECO_BASE=$(TOP_RESULTS) STLF_ECO_HOLD_MARGIN=$(TOP_ECO_ROUTE_HOLD_MARGIN) \
		STLF_ECO_SETUP_GUARD=$(TOP_ECO_SETUP_GUARD) STLF_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
		STLF_ECO_BLOCK_HOLD_MARGIN=$(TOP_ECO_BLOCK_HOLD_MARGIN) $(TOP_ROUTE_FLOW) $(TOP_VIEWS_ARGS) FLOW_VARIANT=eco1 run \
		RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl RUN_LOG_NAME_STEM=eco_route
	$(call top_eco_detail,eco1)
	$(TOP_FLOW) $(TOP_VIEWS_ARGS) FLOW_VARIANT=eco1 do-6_report do-gds

# The second round reads sign-off's extraction of the first round's layout (its
# parasitics check alone, in a folder of its own): repeaters on the nets whose loads are
# over their slew limit and buffers beside slice inputs over theirs, routed with the
# nets beside them (flow/top/eco_slew.tcl); then, on sign-off's extraction of that
# routed layout, faster flavours of the same footprint on paths under the setup margin
# (flow/top/eco_setup_vt.tcl), which need a new GDS only. A last round repeats the
# repeaters alone on sign-off's extraction of the result: on the fifteenth pass one
# repeater input, behind 99 um of wire, was still over its limit (330.3 ps at SS).
# Last, ring_clk leaf buffers more than TOP_RING_LEAF_SPREAD ps before the median leaf
# take a slower flavour (flow/top/eco_ring_leaf.tcl): the top's earliest ring_clk
# register set the skew through the hierarchy at 100.1 ps on the fifteenth pass.
TOP_RING_LEAF_SPREAD ?= 10
# Last, the clock cells ahead of `clk` port registers more than TOP_PORT_SKEW_TARGET ps
# from the port registers' mean arrival at SS take another flavour of the same
# footprint, up to TOP_PORT_SKEW_LEVELS cells back from the register
# (flow/top/eco_port_skew.tcl), on the same extraction, for the specification's 5% of
# the period (45.45 ps) at every corner.
TOP_PORT_SKEW_TARGET ?= 35
TOP_PORT_SKEW_LEVELS ?= 3
define TOP_PORT_SKEW_STAGE
env $(TOP_ENV) STLF_ECO_RC=$(CURDIR)/build/signoff/stlf_leaf_rc/parasitics \
		STLF_PORT_SKEW_CLOCK=clk STLF_PORT_SKEW_TARGET=$(TOP_PORT_SKEW_TARGET) \
		STLF_PORT_SKEW_LEVELS=$(TOP_PORT_SKEW_LEVELS) STLF_ECO_SETUP_MARGIN=$(TOP_ECO_VT_SETUP_MARGIN) \
		STLF_ECO_HOLD_GUARD=$(TOP_ECO_VT_HOLD_GUARD) $(TOP_FLOW) $(TOP_VIEWS_ARGS) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(CURDIR)/flow/top/eco_port_skew.tcl RUN_LOG_NAME_STEM=eco_port_skew
	$(TOP_FLOW) $(TOP_VIEWS_ARGS) FLOW_VARIANT=eco do-6_report do-gds
endef
$(TOP_FINAL)/6_final.gds: $(TOP_ECO1)/6_final.gds flow/top/eco_slew.tcl flow/top/eco_setup_vt.tcl \
		flow/top/hold_delay.tcl flow/top/slew_size.tcl flow/top/eco_route_detail.tcl \
		flow/top/eco_ring_leaf.tcl flow/top/eco_port_skew.tcl
	signoff run signoff/stlf.toml -D variant=eco1 --only parasitics --out build/signoff/stlf_eco1_rc
	mkdir -p $(TOP_FINAL) $(TOP_BUILD)/logs/asap7/stlf/eco
	env $(TOP_ENV) STLF_ECO_BASE=$(TOP_ECO1) STLF_ECO_RC=$(CURDIR)/build/signoff/stlf_eco1_rc/parasitics \
		STLF_ECO_SETUP_GUARD=$(TOP_ECO_SETUP_GUARD) STLF_ECO_SLICE_OUT_HOLD_MARGIN=$(TOP_ECO_SLICE_OUT_HOLD_MARGIN) \
		$(TOP_ROUTE_FLOW) $(TOP_VIEWS_ARGS) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(CURDIR)/flow/top/eco_slew.tcl RUN_LOG_NAME_STEM=eco_slew
	$(call top_eco_detail,eco)
	$(TOP_FLOW) $(TOP_VIEWS_ARGS) FLOW_VARIANT=eco do-6_report do-gds
	signoff run signoff/stlf.toml -D variant=eco --only parasitics --out build/signoff/stlf_eco_rc
	env $(TOP_ENV) STLF_ECO_RC=$(CURDIR)/build/signoff/stlf_eco_rc/parasitics \
		STLF_ECO_SETUP_MARGIN=$(TOP_ECO_VT_SETUP_MARGIN) STLF_ECO_HOLD_GUARD=$(TOP_ECO_VT_HOLD_GUARD) \
		$(TOP_FLOW) $(TOP_VIEWS_ARGS) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(CURDIR)/flow/top/eco_setup_vt.tcl RUN_LOG_NAME_STEM=eco_setup_vt
	$(TOP_FLOW) $(TOP_VIEWS_ARGS) FLOW_VARIANT=eco do-6_report do-gds
	signoff run signoff/stlf.toml -D variant=eco --only parasitics --out build/signoff/stlf_final_rc
	env $(TOP_ENV) STLF_ECO_BASE=$(TOP_FINAL) STLF_ECO_RC=$(CURDIR)/build/signoff/stlf_final_rc/parasitics \
		STLF_ECO_SETUP_GUARD=$(TOP_ECO_SETUP_GUARD) STLF_ECO_SLICE_OUT_HOLD_MARGIN=0 STLF_ECO_NONE_OK=1 \
		$(TOP_ROUTE_FLOW) $(TOP_VIEWS_ARGS) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(CURDIR)/flow/top/eco_slew.tcl RUN_LOG_NAME_STEM=eco_slew_final
	$(call top_eco_detail,eco,eco_final_route)
	$(TOP_FLOW) $(TOP_VIEWS_ARGS) FLOW_VARIANT=eco do-6_report do-gds
	signoff run signoff/stlf.toml -D variant=eco --only parasitics --out build/signoff/stlf_leaf_rc
	env $(TOP_ENV) STLF_ECO_RC=$(CURDIR)/build/signoff/stlf_leaf_rc/parasitics \
		STLF_RING_LEAF_SPREAD=$(TOP_RING_LEAF_SPREAD) STLF_ECO_SETUP_MARGIN=$(TOP_ECO_VT_SETUP_MARGIN) \
		STLF_ECO_HOLD_GUARD=$(TOP_ECO_VT_HOLD_GUARD) $(TOP_FLOW) $(TOP_VIEWS_ARGS) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(CURDIR)/flow/top/eco_ring_leaf.tcl RUN_LOG_NAME_STEM=eco_ring_leaf
	$(TOP_FLOW) $(TOP_VIEWS_ARGS) FLOW_VARIANT=eco do-6_report do-gds
	$(TOP_PORT_SKEW_STAGE)

# the last stage alone, on a final layout whose earlier stages have run
top-port-skew:
	$(TOP_PORT_SKEW_STAGE)

# picture of the final layout with its wires
top-route-image:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STLF_DEF=$(TOP_RESULTS)/6_final.def \
		STLF_IMAGE_LEFS='$(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(SLICE_VIEWS)/stlf_slice.lef' \
		STLF_IMAGE_LAYERS='M2 M3 M4 M5 M6 M7' STLF_IMAGE_SIZE='1200 800' \
		STLF_IMAGE=$(CURDIR)/runs/top_route.png klayout -zz -r flow/common/save_image.py

# the whole block for the README: standard cells, memories and slice outlines, each
# slice drawn from its own final layout
block-image:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STLF_DEF=$(TOP_FINAL)/6_final.def \
		STLF_SLICE_DEF=$(SLICE_FINAL)/6_final.def STLF_SLICE_LEF=$(SLICE_VIEWS)/stlf_slice_route.lef \
		STLF_IMAGE=$(CURDIR)/runs/block.png klayout -zz -r flow/common/block_image.py

TOP_RULES_DB ?= $(TOP_FINAL)/6_final.odb
top-rules:
	mkdir -p $(TOP_BUILD)/checks
	$(TOP_ENV) STLF_DB=$(TOP_RULES_DB) $(TOP_OPENROAD) flow/common/report_rules.tcl
