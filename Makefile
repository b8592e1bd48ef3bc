SHELL := /bin/bash

SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# sources as the design files list them
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
POINT_RTL := $(call design_files,designs/ddm_point.json)
TOP_RTL := $(call design_files,design.json)

BUILD = $(CURDIR)/build
POINT_SYNTH = $(BUILD)/ddm_point/synth
TOP_SYNTH = $(BUILD)/ddm_top/synth
POINT_LIB = $(BUILD)/ddm_point/final/ddm_point_slow.lib

include tools/tools.mk

# physical flow
# flow/flow.mk provides place-point, place-top, abstract-point, pictures and the floorplan checks.
# It starts from the netlists and constraints below, and may point POINT_EARLY and
# POINT_EQUIV_NETLIST at the placed partition.
POINT_NETLIST = $(POINT_SYNTH)/ddm_point.v
POINT_SDC = $(POINT_SYNTH)/ddm_point.sdc
TOP_NETLIST = $(TOP_SYNTH)/ddm_top.v
TOP_SDC = $(TOP_SYNTH)/ddm_top.sdc
-include flow/flow.mk
-include flow/twos.mk
-include scripts/checks.mk
-include scripts/trial.mk

POINT_EARLY ?= $(if $(wildcard flow/flow.mk),$(BUILD)/ddm_point/place/3_place.def,$(POINT_NETLIST))
TOP_EARLY ?= $(TOP_NETLIST)
POINT_EQUIV_NETLIST ?= $(POINT_NETLIST)

.PHONY: all synth-point synth-top equiv-point bench bench-point func early early-point early-top test-model ci

all: synth-point synth-top

# synthesis
synth-point: $(POINT_NETLIST) $(POINT_SDC)

$(POINT_NETLIST): $(POINT_RTL) flow/constraints/ddm_point_flow.sdc tools/synth.tcl
	$(call synthesize,ddm_point,flow/constraints/ddm_point_flow.sdc,$(POINT_RTL))

$(POINT_SDC): flow/constraints/ddm_point_flow.sdc
	mkdir -p $(@D)
	cp $< $@

synth-top: $(TOP_NETLIST) $(TOP_SDC)

# the partition is a black box here, timed by its own view once that exists
$(TOP_NETLIST): $(TOP_RTL) $(wildcard $(POINT_LIB)) flow/constraints/ddm_top_flow.sdc tools/synth.tcl
	$(call synthesize,ddm_top,flow/constraints/ddm_top_flow.sdc,$(TOP_RTL),ddm_point,$(wildcard $(POINT_LIB)))

$(TOP_SDC): flow/constraints/ddm_top_flow.sdc
	mkdir -p $(@D)
	cp $< $@

# equivalence of the partition netlist with its RTL
POINT_EQUIV = $(BUILD)/ddm_point/equiv

equiv-point: $(POINT_EQUIV_NETLIST)
	rm -rf $(POINT_EQUIV)
	mkdir -p $(POINT_EQUIV)/netlist
	$(call write_reference,ddm_point,$(POINT_RTL),$(POINT_EQUIV)/reference/ddm_point.ref.v)
	cp $(POINT_EQUIV_NETLIST) $(POINT_EQUIV)/netlist/ddm_point.v
	cp -r $(POINT_SYNTH)/stages $(POINT_EQUIV)/netlist/stages
	$(call write_job,ddm_point,'core_clk',on,$(POINT_EQUIV))
	$(call prove_equivalent,$(POINT_EQUIV))

# proofs that the surviving mutants change no output
include tools/survivors.mk

# sign-off, restricted to what the sources alone decide
# SIGNOFF_OUT moves the reports out of build/signoff, for runs beside others
signoff_out = $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/$(1))

bench:
	signoff run signoff/ddm_top.toml --only lock,design,bench $(call signoff_out,ddm_top.bench)

bench-point:
	signoff run signoff/ddm_point.toml --only lock,design,bench $(call signoff_out,ddm_point.bench)

# the bench with coverage and mutants, which repeat it many times; the mutants'
# runs are independent, and on this machine's 15 cores 14 jobs took 872 s
# against 1,185 s with 8 (commit 187fb69)
FUNC_JOBS ?= 14
func:
	signoff run signoff/ddm_top.toml --only lock,design,bench,coverage,mutants -j $(FUNC_JOBS) $(call signoff_out,ddm_top.func)

# constraints of each level before routing
early: early-point early-top

early-point: $(POINT_EARLY)
	signoff run signoff/ddm_point.toml --early $(POINT_EARLY) $(call signoff_out,ddm_point.early)

early-top: $(TOP_EARLY)
	signoff run signoff/ddm_top.toml --early $(TOP_EARLY) $(call signoff_out,ddm_top.early)

# sign-off of both levels from the sources: layout to GDS, the partition's
# whole run before the top's, which needs it, then the project's own checks;
# SIGNOFF_ARGS = --record writes the runs' figures to runs/signoff.csv
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-point signoff-top

signoff: signoff-point signoff-top signoff-twos
	$(MAKE) --no-print-directory rules-point rules-top rules-twos arm-report spare-report checks

signoff-point: route-point
	signoff run signoff/ddm_point.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top: route-top signoff-point
	signoff run signoff/ddm_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# two's complement sample code, a patch of the released RTL and bench under
# eco/twos, made on the routed release by spares (flow/flow.mk)
TWOS = $(BUILD)/twos
TWOS_SOURCES = $(TWOS)/src/designs/ddm_point.json
.PHONY: twos-sources synth-twos signoff-twos

twos-sources: $(TWOS_SOURCES)

$(TWOS_SOURCES): scripts/variant.py $(wildcard eco/twos/*.patch) eco/twos/cases.txt designs/ddm_point.json design.json $(TOP_RTL) tb/ddm_tb.sv
	python3 scripts/variant.py twos --out build/twos/src

synth-twos: $(TWOS)/ddm_point/synth/ddm_point.v

$(TWOS)/ddm_point/synth/ddm_point.v: $(TWOS_SOURCES) flow/constraints/ddm_point_flow.sdc tools/synth.tcl
	$(call synthesize,ddm_point,flow/constraints/ddm_point_flow.sdc,$$(cat $(TWOS)/src/ddm_point.files))

signoff-twos: synth-twos twos-top
	signoff run signoff/ddm_point_twos.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	signoff run signoff/ddm_top_twos.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory twos-top-frozen

# spare cells of both routed levels against the units that they serve, and
# the delay that a spare adds at a distance (floorplan chapter, Spare cells)
PLATFORM_LEF = $(BUILD)/platform/ihp-sg13g2/lef
SPARE_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MACROS),$(PLATFORM_LEF)/$(macro).lef) \
  $(BUILD)/ddm_point/final/ddm_point.lef
.PHONY: spare-report
spare-report:
	set -o pipefail; python3 scripts/spare_report.py --lib $(BUILD)/platform/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  | tee $(BUILD)/ddm_point/final/spare_delay.txt
	set -o pipefail; python3 scripts/spare_report.py --def $(BUILD)/ddm_point/final/6_final.def --lef $(SPARE_LEFS) \
	  --reset-driver '*_tree_*' --unit 'sample register=sample_direct*,sample_reflected*' --unit 'rotator=u_front.*' \
	  --unit 'steering registers=u_front.pending_*,u_front.active_*' --unit 'product stage=u_correlator.*' \
	  | tee $(BUILD)/ddm_point/final/spare_report.txt
	set -o pipefail; python3 scripts/spare_report.py --def $(BUILD)/ddm_top/final/6_final.def --lef $(SPARE_LEFS) \
	  --reset-driver '*reset*_tree_*' --unit 'readout and CRC=u_readout.*' --unit 'record output=u_record_fifo.rec_*' \
	  --unit 'registers=u_registers.*' --unit 'register port=u_reg_port.*' --unit 'steering=u_steering.*' \
	  --unit 'spines=u_spine*' | tee $(BUILD)/ddm_top/final/spare_report.txt

# reference model
test-model:
	python3 -m pytest -q tests/test_model.py

# continuous integration
CI_STEPS = test-model func bench-point synth-point place-point floorplan-check-point equiv-point synth-top early-point early-top

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
