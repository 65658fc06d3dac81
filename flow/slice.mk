SLICE_BUILD := $(CURDIR)/build/slice
SLICE_RESULTS := $(SLICE_BUILD)/results/asap7/stlf_slice/base
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SLICE_CPUS ?= 0-5
SLICE_FLOW = taskset -c $(SLICE_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
	WORK_HOME=$(SLICE_BUILD) \
	NUM_CORES=6 \
	DONT_USE_CELLS='$(SLICE_DONT_USE)'
# detailed routing takes fourteen threads, always the same number so that it repeats; the
# other steps keep six. The top's detailed route does not run beside it (flow/top.mk).
SLICE_ROUTE_CPUS ?= 0-13
SLICE_ROUTE_FLOW = taskset -c $(SLICE_ROUTE_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
	WORK_HOME=$(SLICE_BUILD) \
	NUM_CORES=14 \
	DONT_USE_CELLS='$(SLICE_DONT_USE)'
# The gate split's route of a few hundred nets takes four threads, always the same, so
# that it can run beside the top's ECO route for memory (about 13 GB against 31).
SLICE_SPLIT_ROUTE_CPUS ?= 8-11
SLICE_SPLIT_ROUTE_FLOW = taskset -c $(SLICE_SPLIT_ROUTE_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
	WORK_HOME=$(SLICE_BUILD) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(SLICE_DONT_USE)'
SLICE_ENV = STLF_ROOT=$(CURDIR) STLF_LEVEL=slice STLF_RESULTS=$(SLICE_RESULTS) \
	STLF_REPORTS=$(SLICE_BUILD)/checks TMPDIR=/tmp
SLICE_OPENROAD = env $(SLICE_ENV) taskset -c $(SLICE_CPUS) openroad -threads 6 -no_init -exit

.PHONY: slice-synth slice-outline slice-floorplan slice-gpl slice-place slice-abstract \
	slice-route slice-final slice-eco slice-views \
	check-floorplan-slice slice-rules slice-faults slice-image slice-timing slice-cts

slice-synth:
	TMPDIR=/tmp $(SLICE_FLOW) synth

slice-outline: slice-synth
	$(SLICE_OPENROAD) flow/slice/outline.tcl

slice-floorplan: slice-synth
	TMPDIR=/tmp $(SLICE_FLOW) floorplan

slice-gpl: slice-floorplan
	TMPDIR=/tmp $(SLICE_FLOW) $(SLICE_RESULTS)/3_3_place_gp.odb
	cp $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_BUILD)/placed_gpl.odb

# the clock tree starts from the repaired placement, not from the stock 3_place copy
slice-place: slice-floorplan
	TMPDIR=/tmp $(SLICE_FLOW) place
	TMPDIR=/tmp $(SLICE_FLOW) place_repair_timing
	cp -p $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_RESULTS)/3_place.odb

slice-cts: slice-place
	TMPDIR=/tmp $(SLICE_FLOW) cts

slice-route: slice-cts
	TMPDIR=/tmp $(SLICE_FLOW) grt
	TMPDIR=/tmp $(SLICE_ROUTE_FLOW) route

slice-final: slice-route
	TMPDIR=/tmp $(SLICE_FLOW) finish

# Timing ECO on the filled layout in three rounds: flavour swaps that keep every wire
# (flow variant eco1), then sizes and a few buffers on the paths left, with their nets
# and those beside them routed again, then flavour swaps once more on sign-off's
# extraction of that route (flow variant eco, whose final database the views, the
# reports and sign-off read). On the twelfth pass the swaps stopped at -30.7 ps with
# every cell of the worst paths SLVT, from the E2 sector's queue pointer to the input
# skid's clock gates.
SLICE_ECO1 := $(SLICE_BUILD)/results/asap7/stlf_slice/eco1
SLICE_FINAL := $(SLICE_BUILD)/results/asap7/stlf_slice/eco
SLICE_ECO_SETUP_MARGIN ?= 10
SLICE_ECO_HOLD_MARGIN ?= 5
# A third round on sign-off's extraction of the routed ECO: faster flavours of the same
# footprint on paths under SLICE_ECO_VT_SETUP_MARGIN ps at SS, keeping
# SLICE_ECO_VT_HOLD_GUARD ps of hold at FF (flow/top/eco_setup_vt.tcl), which need a
# new GDS only. On the fifteenth pass the sizing round read +5.6 ps and its route -6.3.
# Then slower flavours of the same footprint on the delay buffers ahead of clock gates
# whose enables are under the same margin, which clock the gate later
# (flow/slice/eco_gate_skew.tcl).
SLICE_ECO_VT_SETUP_MARGIN ?= 10
SLICE_ECO_VT_HOLD_GUARD ?= 5
# Then a copy of each clock gate whose registers' clock pins read more than
# SLICE_ECO_CLOCK_SLEW ps at TT on the same extraction, for sign-off's 60 ps, routed with
# the nets beside it, with the next drive strength on the driver of its enable net
# (flow/slice/eco_gate_split.tcl); then the delay buffer flavours once more on
# sign-off's extraction of that route, and the flavour swaps for setup once more, since
# the split's longer enable nets left the enable drivers slow (on the fifteenth pass
# entry 5's mask gate enables read -2.0 ps behind an RVT driver with 271 ps of slew).
SLICE_ECO_CLOCK_SLEW ?= 50
slice-eco: slice-final
	$(MAKE) --no-print-directory $(SLICE_FINAL)/6_final.gds

$(SLICE_ECO1)/6_final.gds: $(SLICE_RESULTS)/6_1_fill.odb $(SLICE_RESULTS)/6_final.spef flow/slice/eco_timing.tcl
	env $(SLICE_ENV) STLF_ECO_BASE=$(SLICE_RESULTS) $(SLICE_FLOW) FLOW_VARIANT=eco1 run \
		RUN_SCRIPT=$(CURDIR)/flow/slice/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing
	TMPDIR=/tmp $(SLICE_FLOW) FLOW_VARIANT=eco1 do-6_report do-gds

$(SLICE_FINAL)/6_final.gds: $(SLICE_ECO1)/6_final.gds flow/slice/eco_setup.tcl flow/top/eco_route_detail.tcl \
		flow/top/eco_setup_vt.tcl flow/slice/eco_gate_skew.tcl flow/slice/eco_gate_split.tcl \
		flow/common/gate_direct_groups.tcl
	mkdir -p $(SLICE_FINAL) $(SLICE_BUILD)/logs/asap7/stlf_slice/eco
	env $(SLICE_ENV) STLF_ECO_BASE=$(SLICE_ECO1) STLF_ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) \
		STLF_ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) $(SLICE_FLOW) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(CURDIR)/flow/slice/eco_setup.tcl RUN_LOG_NAME_STEM=eco_setup
	rm -f $(SLICE_FINAL)/eco_route_extra_nets.txt
	for try in 1 2 3 4; do \
		if env STLF_ECO_EXTRA_NETS=$(SLICE_FINAL)/eco_route_extra_nets.txt \
			STLF_ECO_ROUTE_LOG=$(SLICE_BUILD)/logs/asap7/stlf_slice/eco/eco_route_detail_$$try.log \
			TMPDIR=/tmp $(SLICE_ROUTE_FLOW) FLOW_VARIANT=eco run \
			RUN_SCRIPT=$(CURDIR)/flow/top/eco_route_detail.tcl RUN_LOG_NAME_STEM=eco_route_detail_$$try; then \
			break; \
		fi; \
		grep -q "nets added to" $(SLICE_BUILD)/logs/asap7/stlf_slice/eco/eco_route_detail_$$try.log || exit 1; \
		test $$try -lt 4 || exit 1; \
	done
	TMPDIR=/tmp $(SLICE_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	signoff run signoff/stlf_slice.toml --only parasitics --out build/signoff/stlf_slice_eco_rc
	env $(SLICE_ENV) STLF_ECO_RC=$(CURDIR)/build/signoff/stlf_slice_eco_rc/parasitics \
		STLF_ECO_SETUP_MARGIN=$(SLICE_ECO_VT_SETUP_MARGIN) STLF_ECO_HOLD_GUARD=$(SLICE_ECO_VT_HOLD_GUARD) \
		$(SLICE_FLOW) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(CURDIR)/flow/top/eco_setup_vt.tcl RUN_LOG_NAME_STEM=eco_setup_vt
	TMPDIR=/tmp $(SLICE_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	env $(SLICE_ENV) STLF_ECO_RC=$(CURDIR)/build/signoff/stlf_slice_eco_rc/parasitics \
		STLF_ECO_SETUP_MARGIN=$(SLICE_ECO_VT_SETUP_MARGIN) STLF_ECO_HOLD_GUARD=$(SLICE_ECO_VT_HOLD_GUARD) \
		$(SLICE_FLOW) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(CURDIR)/flow/slice/eco_gate_skew.tcl RUN_LOG_NAME_STEM=eco_gate_skew
	TMPDIR=/tmp $(SLICE_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	env $(SLICE_ENV) STLF_ECO_RC=$(CURDIR)/build/signoff/stlf_slice_eco_rc/parasitics \
		STLF_ECO_CLOCK_SLEW=$(SLICE_ECO_CLOCK_SLEW) $(SLICE_FLOW) FLOW_VARIANT=eco CORNERS=typical run \
		RUN_SCRIPT=$(CURDIR)/flow/slice/eco_gate_split.tcl RUN_LOG_NAME_STEM=eco_gate_split
	rm -f $(SLICE_FINAL)/eco_split_extra_nets.txt
	for try in 1 2 3 4; do \
		if env STLF_ECO_EXTRA_NETS=$(SLICE_FINAL)/eco_split_extra_nets.txt \
			STLF_ECO_ROUTE_LOG=$(SLICE_BUILD)/logs/asap7/stlf_slice/eco/eco_split_route_$$try.log \
			TMPDIR=/tmp $(SLICE_SPLIT_ROUTE_FLOW) FLOW_VARIANT=eco run \
			RUN_SCRIPT=$(CURDIR)/flow/top/eco_route_detail.tcl RUN_LOG_NAME_STEM=eco_split_route_$$try; then \
			break; \
		fi; \
		grep -q "nets added to" $(SLICE_BUILD)/logs/asap7/stlf_slice/eco/eco_split_route_$$try.log || exit 1; \
		test $$try -lt 4 || exit 1; \
	done
	TMPDIR=/tmp $(SLICE_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	signoff run signoff/stlf_slice.toml --only parasitics --out build/signoff/stlf_slice_split_rc
	env $(SLICE_ENV) STLF_ECO_RC=$(CURDIR)/build/signoff/stlf_slice_split_rc/parasitics \
		STLF_ECO_SETUP_MARGIN=$(SLICE_ECO_VT_SETUP_MARGIN) STLF_ECO_HOLD_GUARD=$(SLICE_ECO_VT_HOLD_GUARD) \
		$(SLICE_FLOW) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(CURDIR)/flow/slice/eco_gate_skew.tcl RUN_LOG_NAME_STEM=eco_gate_skew_2
	TMPDIR=/tmp $(SLICE_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	env $(SLICE_ENV) STLF_ECO_RC=$(CURDIR)/build/signoff/stlf_slice_split_rc/parasitics \
		STLF_ECO_SETUP_MARGIN=$(SLICE_ECO_VT_SETUP_MARGIN) STLF_ECO_HOLD_GUARD=$(SLICE_ECO_VT_HOLD_GUARD) \
		$(SLICE_FLOW) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(CURDIR)/flow/top/eco_setup_vt.tcl RUN_LOG_NAME_STEM=eco_setup_vt_2
	TMPDIR=/tmp $(SLICE_FLOW) FLOW_VARIANT=eco do-6_report do-gds

# timing views one corner a session, then the abstracts of the final layout: one
# for hand-off, and one with M5 and M6 as a keep-out file for the top's flow
SLICE_VIEWS := $(SLICE_BUILD)/views
slice-views: slice-eco
	mkdir -p $(SLICE_VIEWS)
	for corner in slow fast typical; do \
		env $(SLICE_ENV) STLF_VIEWS=$(SLICE_VIEWS) $(SLICE_FLOW) FLOW_VARIANT=eco CORNERS=$$corner run \
			RUN_SCRIPT=$(CURDIR)/flow/slice/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	STLF_ABSTRACT=$(SLICE_VIEWS)/stlf_slice.lef STLF_ABSTRACT_DB=$(SLICE_FINAL)/6_final.odb \
		$(SLICE_OPENROAD) flow/common/write_abstract.tcl
	STLF_ABSTRACT=$(SLICE_VIEWS)/stlf_slice_route.lef STLF_ABSTRACT_KEEPOUT=1 STLF_ABSTRACT_DB=$(SLICE_FINAL)/6_final.odb \
		$(SLICE_OPENROAD) flow/common/write_abstract.tcl

# LEF of the most advanced of the placed or floorplanned databases
slice-abstract:
	mkdir -p $(SLICE_BUILD)/abstract
	STLF_ABSTRACT=$(SLICE_BUILD)/abstract/stlf_slice.lef $(SLICE_OPENROAD) flow/common/write_abstract.tcl
	STLF_ABSTRACT=$(SLICE_BUILD)/abstract/stlf_slice_route.lef STLF_ABSTRACT_KEEPOUT=1 \
		$(SLICE_OPENROAD) flow/common/write_abstract.tcl

check-floorplan-slice:
	mkdir -p $(SLICE_BUILD)/checks
	STLF_DB=$(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_OPENROAD) flow/common/check_floorplan.tcl

# rules reports on the final layout, or on another database given by SLICE_RULES_DB
SLICE_RULES_DB ?= $(SLICE_FINAL)/6_final.odb
slice-rules:
	mkdir -p $(SLICE_BUILD)/checks
	STLF_DB=$(SLICE_RULES_DB) $(SLICE_OPENROAD) flow/common/report_rules.tcl

slice-timing:
	mkdir -p $(SLICE_BUILD)/checks
	for mode in func shift; do for corner in slow fast; do \
		env $(SLICE_ENV) STLF_MODE=$$mode STLF_DB=$(SLICE_RESULTS)/3_6_place_repair_timing.odb \
			$(SLICE_FLOW) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
			RUN_LOG_NAME_STEM=timing_$${mode}_$$corner || exit 1; \
	done; done

# the GUI of this OpenROAD build writes no PNG, so klayout draws the placed DEF
slice-image:
	STLF_DB=$(SLICE_RESULTS)/3_6_place_repair_timing.odb STLF_DEF=$(SLICE_BUILD)/slice_place.def \
		$(SLICE_OPENROAD) flow/common/write_def.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STLF_DEF=$(SLICE_BUILD)/slice_place.def \
		STLF_IMAGE=$(CURDIR)/runs/slice_place.png klayout -zz -r flow/common/save_image.py

# each rule report and the floorplan check must fail on a database broken on purpose
slice-faults:
	mkdir -p $(SLICE_BUILD)/faults
	STLF_DB=$(SLICE_RESULTS)/3_6_place_repair_timing.odb STLF_FAULTS=$(SLICE_BUILD)/faults \
		env $(SLICE_ENV) sh tests/faults/slice_faults.sh

# picture of the final layout with its wires
slice-route-image:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STLF_DEF=$(SLICE_FINAL)/6_final.def \
		STLF_IMAGE_LAYERS='M2 M3 M4 M5 M6' \
		STLF_IMAGE=$(CURDIR)/runs/slice_route.png klayout -zz -r flow/common/save_image.py
