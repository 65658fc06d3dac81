VIEWS := $(CURDIR)/build/handoff
VIEWS_SLICE_DB ?= $(CURDIR)/build/slice/results/asap7/stlf_slice/eco/6_final.odb
VIEWS_TOP_DB ?= $(CURDIR)/build/top/results/asap7/stlf/eco/6_final.odb
VIEWS_CPUS ?= 8-9
VIEWS_THREADS ?= 2
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift
VIEWS_SLICE := $(VIEWS)/stlf_slice
VIEWS_TOP := $(VIEWS)/stlf
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The top is timed with the hand-off views of the slice. The top's configuration has
# no typical corner of its own.
VIEWS_TOP_ARGS = STLF_SLICE_TIMING=views STLF_SLICE_VIEWS=$(VIEWS_SLICE) \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(STLF_CORNER_LIBS) $(VIEWS_SLICE)/stlf_slice_typical.lib'

# ORFS run of a level (slice or top), one at a time on the views' cores
views_flow = env STLF_ROOT=$(CURDIR) TMPDIR=/tmp taskset -c $(VIEWS_CPUS) \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(VIEWS)/work/$(1) NUM_CORES=$(VIEWS_THREADS) $(if $(filter top,$(1)),$(VIEWS_TOP_ARGS))

# a variable of the level's flow, and the Liberty files of a corner as the flow reads them
views_print = $(shell MAKEFLAGS= $(call views_flow,$(1)) -s print-$(2) | sed 's/^$(2): //')
views_libs = $(call views_print,$(1),$(shell echo $(2) | tr a-z A-Z)_LIB_FILES)

# wall time and peak memory of each view and check
views_time = /usr/bin/time -a -o $(VIEWS)/times.txt -f "$(1) %e s %M kB"

views_check = $(call views_time,check $(1)) flow/views/run_check.sh $(VIEWS)/checks/$(VIEWS_DESIGN)/$(1).log
views_sta = taskset -c $(VIEWS_CPUS) sta -no_init -exit
views_abstract_check = $(VIEWS_PYTHON) flow/views/check_abstract.py \
	--tech-lef $(call views_print,slice,TECH_LEF) --layers $(call views_print,slice,KLAYOUT_TECH_FILE) \
	--rules flow/common/product_rules.tcl

.PHONY: views views-slice views-top views-fault

views: views-slice views-top
	cat $(VIEWS)/times.txt

# The slice's timing models come from the slice flow's own view writer, the one whose
# models the top was built with. It also copies the GDS and the SPEF, and writes a
# netlist that the constraints run replaces by one without physical-only cells.
views-slice:
	rm -rf $(VIEWS_SLICE) $(VIEWS)/checks/stlf_slice $(VIEWS)/times.txt
	mkdir -p $(VIEWS_SLICE)
	for corner in $(VIEWS_CORNERS); do \
		$(call views_time,stlf_slice_$$corner.lib) $(call views_flow,slice) CORNERS=$$corner \
			RESULTS_DIR=$(dir $(VIEWS_SLICE_DB)) STLF_VIEW_STAGE=$(basename $(notdir $(VIEWS_SLICE_DB))) \
			STLF_VIEWS=$(VIEWS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/slice/write_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
		$(call views_time,stlf_slice_$$mode.sdc) $(call views_flow,slice) CORNERS=slow STLF_MODE=$$mode \
			STLF_VIEWS_DB=$(VIEWS_SLICE_DB) STLF_VIEWS_SPEF=$(basename $(VIEWS_SLICE_DB)).spef \
			STLF_VIEWS=$(VIEWS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/views/constraints.tcl \
			RUN_LOG_NAME_STEM=constraints_$$mode || exit 1; \
	done
	mv $(VIEWS_SLICE)/stlf_slice.spef $(VIEWS_SLICE)/stlf_slice_slow.spef
	ln -f $(VIEWS_SLICE)/stlf_slice_slow.spef $(VIEWS_SLICE)/stlf_slice_typical.spef
	ln -f $(VIEWS_SLICE)/stlf_slice_slow.spef $(VIEWS_SLICE)/stlf_slice_fast.spef
	$(call views_time,stlf_slice.lef) env STLF_ROOT=$(CURDIR) STLF_LEVEL=slice STLF_VIEWS_DB=$(VIEWS_SLICE_DB) \
		STLF_ABSTRACT=$(VIEWS_SLICE)/stlf_slice.lef \
		taskset -c $(VIEWS_CPUS) openroad -threads $(VIEWS_THREADS) -no_init -exit flow/views/abstract.tcl
	$(MAKE) --no-print-directory views-check VIEWS_LEVEL=slice VIEWS_DESIGN=stlf_slice VIEWS_SUPPLY=M8

views-top: views-slice
	rm -rf $(VIEWS_TOP) $(VIEWS)/checks/stlf
	mkdir -p $(VIEWS_TOP)
	for mode in $(VIEWS_MODES); do \
		$(call views_time,stlf_$$mode.sdc) $(call views_flow,top) CORNERS=slow STLF_MODE=$$mode \
			STLF_VIEWS_DB=$(VIEWS_TOP_DB) STLF_VIEWS_SPEF=$(basename $(VIEWS_TOP_DB)).spef \
			STLF_VIEWS=$(VIEWS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/views/constraints.tcl \
			RUN_LOG_NAME_STEM=constraints_$$mode || exit 1; \
	done
	for corner in $(VIEWS_CORNERS); do \
		$(call views_time,stlf_$$corner.lib) $(call views_flow,top) CORNERS=$$corner \
			STLF_VIEWS_DB=$(VIEWS_TOP_DB) STLF_VIEWS_SPEF=$(basename $(VIEWS_TOP_DB)).spef \
			STLF_VIEWS=$(VIEWS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/views/timing_model.tcl \
			RUN_LOG_NAME_STEM=timing_model_$$corner || exit 1; \
	done
	cp $(basename $(VIEWS_TOP_DB)).gds $(VIEWS_TOP)/stlf.gds
	cp $(basename $(VIEWS_TOP_DB)).spef $(VIEWS_TOP)/stlf_slow.spef
	ln -f $(VIEWS_TOP)/stlf_slow.spef $(VIEWS_TOP)/stlf_typical.spef
	ln -f $(VIEWS_TOP)/stlf_slow.spef $(VIEWS_TOP)/stlf_fast.spef
	$(call views_time,stlf.lef) env STLF_ROOT=$(CURDIR) STLF_LEVEL=top STLF_VIEWS_DB=$(VIEWS_TOP_DB) \
		STLF_ABSTRACT=$(VIEWS_TOP)/stlf.lef \
		taskset -c $(VIEWS_CPUS) openroad -threads $(VIEWS_THREADS) -no_init -exit flow/views/abstract.tcl
	$(MAKE) --no-print-directory views-check VIEWS_LEVEL=top VIEWS_DESIGN=stlf VIEWS_SUPPLY=M9

# checks of one level's views, each against the netlist or the GDS of the same level
VIEWS_LEVEL ?= slice
VIEWS_DESIGN ?= stlf_slice
VIEWS_SUPPLY ?= M8
VIEWS_HERE = $(VIEWS)/$(VIEWS_DESIGN)
.PHONY: views-check
views-check:
	mkdir -p $(VIEWS)/checks/$(VIEWS_DESIGN)
	for corner in $(VIEWS_CORNERS); do \
		libs='$(call views_libs,$(VIEWS_LEVEL),slow)'; \
		case $$corner in typical) libs='$(call views_libs,$(VIEWS_LEVEL),typical)';; \
			fast) libs='$(call views_libs,$(VIEWS_LEVEL),fast)';; esac; \
		STLF_CHECK_LIBS="$$libs" STLF_VIEW_LIB=$(VIEWS_HERE)/$(VIEWS_DESIGN)_$$corner.lib \
			STLF_NETLIST=$(VIEWS_HERE)/$(VIEWS_DESIGN).v STLF_DESIGN=$(VIEWS_DESIGN) STLF_SUPPLIES='VDD VSS' \
			$(call views_check,$(VIEWS_DESIGN)_$$corner.lib) $(views_sta) flow/views/check_liberty.tcl || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
		STLF_CHECK_LIBS='$(call views_libs,$(VIEWS_LEVEL),slow)' STLF_SDC=$(VIEWS_HERE)/$(VIEWS_DESIGN)_$$mode.sdc \
			STLF_NETLIST=$(VIEWS_HERE)/$(VIEWS_DESIGN).v STLF_DESIGN=$(VIEWS_DESIGN) \
			$(call views_check,$(VIEWS_DESIGN)_$$mode.sdc) $(views_sta) flow/views/check_sdc.tcl || exit 1; \
	done
	$(call views_check,$(VIEWS_DESIGN).lef) taskset -c $(VIEWS_CPUS) $(views_abstract_check) \
		--lef $(VIEWS_HERE)/$(VIEWS_DESIGN).lef --gds $(VIEWS_HERE)/$(VIEWS_DESIGN).gds \
		--level $(VIEWS_LEVEL) --supply-layer $(VIEWS_SUPPLY)

# every check of the views must fail on inputs broken on purpose
views-fault:
	rm -rf $(VIEWS)/faults
	mkdir -p $(VIEWS)/faults
	env VIEWS=$(VIEWS) VIEWS_CPUS=$(VIEWS_CPUS) \
		STLF_SLOW_LIBS='$(call views_libs,slice,slow)' \
		STLF_ABSTRACT_CHECK='$(views_abstract_check)' sh tests/faults/views_faults.sh
