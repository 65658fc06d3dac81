SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
THREADS ?= 6

.PHONY: all ci lint bench bench-top bench-slice bench-node mutants early model pytest fourstate signoff clean macro-power

all: ci

include flow/slice.mk
-include flow/top.mk
include flow/verify.mk
include flow/views.mk

RTL := $(sort $(wildcard rtl/*.sv))
MACRO_MODELS := macros/fakeregfile_32x46.sv macros/fakeram7_128x64.sv

# Sign-off adds the specification's power of each memory to its Liberty's own, so it
# reads the memories' timing from copies without power.
MACRO_POWER := build/macros/fakeregfile_32x46.lib build/macros/fakeram7_128x64.lib
macro-power: $(MACRO_POWER)

build/macros/%.lib: flow/macros/power_free_lib.tcl
	tclsh flow/macros/power_free_lib.tcl $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD \
	  --top-module stlf $(MACRO_MODELS) $(RTL) \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v 2>&1 | tee build/lint.log

# function checks of both levels, with line and branch coverage since the RTL freeze
bench: bench-slice bench-top

bench-slice: macro-power
	signoff run signoff/stlf_slice.toml --only lock,design,bench,coverage --out build/signoff/ci_slice_bench

bench-top: macro-power
	signoff run signoff/stlf.toml --only lock,design,bench,coverage --out build/signoff/ci_top_bench

# Both crossings of one ring node against rst_n alone. The check times loads of the
# hold and copy registers inside the node, which the sign-off benches may not reach.
bench-node:
	mkdir -p build/bench_node
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir build/bench_node --top-module stlf_ring_node_tb \
	  tb/icarus/icg_model.v rtl/stlf_sync.sv rtl/stlf_icg.sv rtl/stlf_ring_node.sv tb/stlf_ring_node_tb.sv
	build/bench_node/Vstlf_ring_node_tb | tee build/bench_node/run.log
	grep -q "^BENCH PASS" build/bench_node/run.log

mutants: macro-power
	signoff run signoff/stlf.toml --only mutants -j 4 --out build/signoff/ci_top_mutants

# constraints of both levels before routing: the slice on its global placement,
# the top on its netlist
early: macro-power slice-gpl slice-abstract top-synth
	signoff run signoff/stlf_slice.toml --early build/slice/placed_gpl.odb
	signoff run signoff/stlf.toml --early build/top/results/asap7/stlf/base/1_2_yosys.v

model:
	bash model/murphi/run.sh

pytest:
	$(PYTHON) -m pytest -q tests

fourstate:
	bash tb/icarus/run.sh

ci: pytest fourstate bench bench-node mutants proofs proofs-fault early check-floorplan-slice

# Both levels from a clean checkout to GDS, then the sign-off command and the
# project's own checks on each. The slice's sign-off and checks run beside the top's
# flow, with their output in build/signoff_slice.log, printed at the end. A failing
# step does not stop the later ones; the target fails at the end if any did.
signoff: macro-power
	failed=0; \
	$(MAKE) slice-views || failed=1; \
	( f=0; signoff run signoff/stlf_slice.toml || f=1; \
	  $(MAKE) -k slice-rules scan-shift-slice scan-shift-fault || f=1; exit $$f ) \
	  > build/signoff_slice.log 2>&1 & slice=$$!; \
	$(MAKE) top-eco || failed=1; \
	wait $$slice || failed=1; \
	cat build/signoff_slice.log; \
	signoff run signoff/stlf.toml || failed=1; \
	$(MAKE) -k top-rules scan-shift-top || failed=1; \
	for mode in func shift; do \
		for corner in slow fast; do \
			$(MAKE) flat-timing FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CLOCK_LIMITS=1 || failed=1; \
		done; \
	done; \
	exit $$failed

clean:
	rm -rf build/*
