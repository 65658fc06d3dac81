PYTHON ?= python3
VERIFY_BUILD := $(CURDIR)/build/verify
VERIFY_CPUS ?= 14
VERIFY_SLICE_DB ?= $(CURDIR)/build/slice/results/asap7/stlf_slice/eco/6_final.odb
VERIFY_TOP_DB ?= $(CURDIR)/build/top/results/asap7/stlf/eco/6_final.odb
VERIFY_RUN = env STLF_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TMPDIR=/tmp \
	taskset -c $(VERIFY_CPUS)

.PHONY: scan-shift-slice scan-shift-top scan-shift-fault flat-timing

scan-shift-slice:
	$(VERIFY_RUN) $(PYTHON) flow/common/scan_shift.py --level slice \
		--db $(VERIFY_SLICE_DB) --work $(VERIFY_BUILD)/scan_slice

scan-shift-top:
	$(VERIFY_RUN) $(PYTHON) flow/common/scan_shift.py --level top \
		--db $(VERIFY_TOP_DB) --slice-db $(VERIFY_SLICE_DB) --work $(VERIFY_BUILD)/scan_top

# the shift check must fail on slice netlists broken on purpose
scan-shift-fault:
	$(VERIFY_RUN) $(PYTHON) tests/faults/scan_shift.py --db $(VERIFY_SLICE_DB) \
		--work $(VERIFY_BUILD)/scan_fault

# Flat timing, one mode and corner a run. Each level takes the SPEF beside its
# database, else one estimated from its placement (FLAT_WIRES=ideal for none).
# FLAT_CLOCK_LIMITS=1 fails on negative setup or hold slack and on clock insertion,
# skew or clock pin slew.
FLAT_MODE ?= func
FLAT_CORNER ?= slow
FLAT_WIRES ?= spef
FLAT_CLOCK_LIMITS ?= 0
FLAT_SLICE_LIB ?= $(CURDIR)/build/top/views/stlf_slice.lib
FLAT_TOP_SPEF ?= $(wildcard $(basename $(VERIFY_TOP_DB)).spef)
FLAT_SLICE_SPEF ?= $(wildcard $(basename $(VERIFY_SLICE_DB)).spef)
FLAT := $(VERIFY_BUILD)/flat
FLAT_ESTIMATE = $(VERIFY_RUN) env STLF_CORNER=$(FLAT_CORNER) STLF_SLICE_LIB=$(FLAT_SLICE_LIB) \
	openroad -threads 1 -no_init -exit flow/common/flat_timing.tcl
flat_top_spef = $(if $(filter ideal,$(FLAT_WIRES)),,$(or $(FLAT_TOP_SPEF),$(FLAT)/stlf_placement_estimate.spef))
flat_slice_spef = $(if $(filter ideal,$(FLAT_WIRES)),,$(or $(FLAT_SLICE_SPEF),$(FLAT)/stlf_slice_placement_estimate.spef))

flat-timing:
	mkdir -p $(FLAT)
	STLF_DB=$(VERIFY_TOP_DB) STLF_NETLIST=$(FLAT)/stlf.v \
		$(VERIFY_RUN) openroad -threads 1 -no_init -exit flow/common/scan_shift.tcl
	STLF_DB=$(VERIFY_SLICE_DB) STLF_NETLIST=$(FLAT)/stlf_slice.v \
		$(VERIFY_RUN) openroad -threads 1 -no_init -exit flow/common/scan_shift.tcl
ifneq ($(FLAT_WIRES),ideal)
ifeq ($(FLAT_TOP_SPEF),)
	STLF_ESTIMATE_DB=$(VERIFY_TOP_DB) STLF_ESTIMATE_SPEF=$(FLAT)/stlf_placement_estimate.spef $(FLAT_ESTIMATE)
endif
ifeq ($(FLAT_SLICE_SPEF),)
	STLF_ESTIMATE_DB=$(VERIFY_SLICE_DB) STLF_ESTIMATE_SPEF=$(FLAT)/stlf_slice_placement_estimate.spef $(FLAT_ESTIMATE)
endif
endif
	$(VERIFY_RUN) env STLF_TOP_NETLIST=$(FLAT)/stlf.v STLF_SLICE_NETLIST=$(FLAT)/stlf_slice.v \
		STLF_TOP_SPEF='$(flat_top_spef)' STLF_SLICE_SPEF='$(flat_slice_spef)' \
		STLF_MODE=$(FLAT_MODE) STLF_CORNER=$(FLAT_CORNER) STLF_CLOCK_LIMITS=$(FLAT_CLOCK_LIMITS) \
		STLF_REPORT=$(FLAT)/flat_$(FLAT_MODE)_$(FLAT_CORNER).txt \
		sta -threads 1 -no_init -exit flow/common/flat_timing.tcl

# Proofs that a mutant which the bench leaves alive changes no output of the block. Each proof
# must also fail on a variant that does change an output.
FORMAL_BUILD ?= $(CURDIR)/build/formal
FORMAL_RUN = taskset -c $(VERIFY_CPUS) bash formal/run_proof.sh

.PHONY: proofs proofs-fault

proofs:
	$(FORMAL_RUN) written_held formal/written_held.json $(FORMAL_BUILD)/written_held
	$(FORMAL_RUN) rep_valid formal/rep_valid.json $(FORMAL_BUILD)/rep_valid

proofs-fault:
	$(FORMAL_RUN) written_held tests/formal/written_held_set.json $(FORMAL_BUILD)/written_held_set fail
	$(FORMAL_RUN) rep_valid tests/formal/rep_valid_held.json $(FORMAL_BUILD)/rep_valid_held fail
