SHELL := /bin/bash

SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# the released design; the 64-lag derivative sets these on make's command line (make signoff-l64)
POINT_DESIGN ?= ddm_point
TOP_DESIGN ?= ddm_top
POINT_JSON ?= designs/ddm_point.json
TOP_JSON ?= design.json

# sources as the design files list them
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
POINT_RTL := $(call design_files,$(POINT_JSON))
TOP_RTL := $(call design_files,$(TOP_JSON))

BUILD = $(CURDIR)/build
POINT_SYNTH = $(BUILD)/$(POINT_DESIGN)/synth
TOP_SYNTH = $(BUILD)/$(TOP_DESIGN)/synth
POINT_LIB = $(BUILD)/$(POINT_DESIGN)/final/$(POINT_DESIGN)_slow.lib

include tools/tools.mk

# physical flow
# flow/flow.mk provides place-point, place-top, abstract-point, pictures and the floorplan checks.
# It starts from the netlists and constraints below, and may point POINT_EARLY and
# POINT_EQUIV_NETLIST at the placed partition.
POINT_NETLIST = $(POINT_SYNTH)/$(POINT_DESIGN).v
POINT_SDC = $(POINT_SYNTH)/$(POINT_DESIGN).sdc
TOP_NETLIST = $(TOP_SYNTH)/$(TOP_DESIGN).v
TOP_SDC = $(TOP_SYNTH)/$(TOP_DESIGN).sdc
-include flow/flow.mk
-include flow/twos.mk
-include scripts/checks.mk
-include scripts/trial.mk

POINT_EARLY ?= $(if $(wildcard flow/flow.mk),$(BUILD)/$(POINT_DESIGN)/place/3_place.def,$(POINT_NETLIST))
TOP_EARLY ?= $(TOP_NETLIST)
POINT_EQUIV_NETLIST ?= $(POINT_NETLIST)

.PHONY: all synth-point synth-top equiv-point bench bench-point func early early-point early-top test-model ci

all: synth-point synth-top

# synthesis
synth-point: $(POINT_NETLIST) $(POINT_SDC)

$(POINT_NETLIST): $(POINT_RTL) flow/constraints/ddm_point_flow.sdc tools/synth.tcl
	$(call synthesize,$(POINT_DESIGN),flow/constraints/ddm_point_flow.sdc,$(POINT_RTL))

$(POINT_SDC): flow/constraints/ddm_point_flow.sdc
	mkdir -p $(@D)
	cp $< $@

synth-top: $(TOP_NETLIST) $(TOP_SDC)

# the partition is a black box here, timed by its own view once that exists
$(TOP_NETLIST): $(TOP_RTL) $(wildcard $(POINT_LIB)) flow/constraints/ddm_top_flow.sdc tools/synth.tcl
	$(call synthesize,$(TOP_DESIGN),flow/constraints/ddm_top_flow.sdc,$(TOP_RTL),$(POINT_DESIGN),$(wildcard $(POINT_LIB)))

$(TOP_SDC): flow/constraints/ddm_top_flow.sdc
	mkdir -p $(@D)
	cp $< $@

# equivalence of the partition netlist with its RTL
POINT_EQUIV = $(BUILD)/$(POINT_DESIGN)/equiv

equiv-point: $(POINT_EQUIV_NETLIST)
	rm -rf $(POINT_EQUIV)
	mkdir -p $(POINT_EQUIV)/netlist
	$(call write_reference,$(POINT_DESIGN),$(POINT_RTL),$(POINT_EQUIV)/reference/$(POINT_DESIGN).ref.v)
	cp $(POINT_EQUIV_NETLIST) $(POINT_EQUIV)/netlist/$(POINT_DESIGN).v
	cp -r $(POINT_SYNTH)/stages $(POINT_EQUIV)/netlist/stages
	$(call write_job,$(POINT_DESIGN),'core_clk',on,$(POINT_EQUIV))
	$(call prove_equivalent,$(POINT_EQUIV))

# proofs that the surviving mutants change no output
include tools/survivors.mk

# sign-off, restricted to what the sources alone decide
# SIGNOFF_OUT moves the reports out of build/signoff, for runs beside others
signoff_out = $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/$(1))

bench:
	signoff run signoff/$(TOP_DESIGN).toml --only lock,design,bench $(call signoff_out,$(TOP_DESIGN).bench)

bench-point:
	signoff run signoff/$(POINT_DESIGN).toml --only lock,design,bench $(call signoff_out,$(POINT_DESIGN).bench)

# the bench with coverage and mutants, which repeat it many times; the mutants'
# runs are independent, and on this machine's 15 cores 14 jobs took 872 s
# against 1,185 s with 8 (commit 187fb69)
FUNC_JOBS ?= 14
func:
	signoff run signoff/$(TOP_DESIGN).toml --only lock,design,bench,coverage,mutants -j $(FUNC_JOBS) $(call signoff_out,$(TOP_DESIGN).func)

# constraints of each level before routing
early: early-point early-top

early-point: $(POINT_EARLY)
	signoff run signoff/$(POINT_DESIGN).toml --early $(POINT_EARLY) $(call signoff_out,$(POINT_DESIGN).early)

early-top: $(TOP_EARLY)
	signoff run signoff/$(TOP_DESIGN).toml --early $(TOP_EARLY) $(call signoff_out,$(TOP_DESIGN).early)

# sign-off of both levels from the sources: layout to GDS, the partition's
# whole run before the top's, which needs it, then the project's own checks;
# SIGNOFF_ARGS = --record writes the runs' figures to runs/signoff.csv
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-point signoff-top

signoff: signoff-point signoff-top signoff-twos
	$(MAKE) --no-print-directory rules-point rules-top rules-twos arm-report spare-report checks

signoff-point: route-point
	signoff run signoff/$(POINT_DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top: route-top signoff-point
	signoff run signoff/$(TOP_DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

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

# the 64-lag derivative, built beside the released design under names of its
# own from sources that scripts/derivative.py writes into the build folder
L64 = $(BUILD)/l64
L64_SOURCES = $(L64)/src/designs/ddm_top_l64.json
# The partition's outline also holds the spares, about 2% of its cells' area,
# which the released outline left to its margin. A trunk cell of the partition found no free site off its strap and left a
# Metal3 jog on its trunk, so such cells may land on ordinary cells, which
# legalization moves aside.
L64_STACKS ?= 65
L64_GROWTH ?= 1.125
# The arm is 26 periods of 1.68 um, the only height that reaches the top's
# utilization band and routes: 28 left the top at 51.3%, 27 would put the last
# row's rail on the die's north edge, and 25 failed global routing with 4,371
# tracks over (floorplan chapter). A new L64_ARM takes effect once
# build/ddm_top_l64/floorplan is removed.
L64_ARM ?= 26
L64_MAKE = $(MAKE) --no-print-directory POINT_DESIGN=ddm_point_l64 TOP_DESIGN=ddm_top_l64 \
  POINT_JSON=$(L64)/src/designs/ddm_point_l64.json TOP_JSON=$(L64_SOURCES) \
  POINT_STACKS=$(L64_STACKS) POINT_GROWTH=$(L64_GROWTH) HANDOFF=$(L64)/handoff \
  TRUNK_ACCESS_SITES=40 POINT_TRUNK_DISPLACE=1 TOP_ARM=$(L64_ARM)
.PHONY: l64-sources synth-l64 place-l64 route-l64 signoff-l64 handoff-l64 integration-trial-l64 integration-trial-fault-l64

l64-sources: $(L64_SOURCES)

$(L64_SOURCES): scripts/derivative.py designs/ddm_point.json design.json $(call design_files,design.json) tb/ddm_tb.sv
	python3 scripts/derivative.py l64 --out $(L64)/src

synth-l64: l64-sources
	$(L64_MAKE) synth-point synth-top

place-l64: l64-sources
	$(L64_MAKE) place-point place-top

route-l64: l64-sources
	$(L64_MAKE) route-point route-top

signoff-l64: l64-sources
	$(L64_MAKE) signoff-point signoff-top rules-point rules-top arm-report spare-report floorplan-check checks

handoff-l64: l64-sources
	$(L64_MAKE) handoff

integration-trial-l64 integration-trial-fault-l64: l64-sources
	$(L64_MAKE) $(@:-l64=)

-include scripts/l64.mk

# spare cells of both routed levels against the units that they serve, and
# the delay that a spare adds at a distance (floorplan chapter, Spare cells)
PLATFORM_LEF = $(BUILD)/platform/ihp-sg13g2/lef
SPARE_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MACROS),$(PLATFORM_LEF)/$(macro).lef) \
  $(BUILD)/$(POINT_DESIGN)/final/$(POINT_DESIGN).lef
.PHONY: spare-report
spare-report:
	set -o pipefail; python3 scripts/spare_report.py --lib $(BUILD)/platform/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  | tee $(BUILD)/$(POINT_DESIGN)/final/spare_delay.txt
	set -o pipefail; python3 scripts/spare_report.py --def $(BUILD)/$(POINT_DESIGN)/final/6_final.def --lef $(SPARE_LEFS) \
	  --reset-driver '*_tree_*' --unit 'sample register=sample_direct*,sample_reflected*' --unit 'rotator=u_front.*' \
	  --unit 'steering registers=u_front.pending_*,u_front.active_*' --unit 'product stage=u_correlator.*' \
	  | tee $(BUILD)/$(POINT_DESIGN)/final/spare_report.txt
	set -o pipefail; python3 scripts/spare_report.py --def $(BUILD)/$(TOP_DESIGN)/final/6_final.def --lef $(SPARE_LEFS) \
	  --reset-driver '*reset*_tree_*' --unit 'readout and CRC=u_readout.*' --unit 'record output=u_record_fifo.rec_*' \
	  --unit 'registers=u_registers.*' --unit 'register port=u_reg_port.*' --unit 'steering=u_steering.*' \
	  --unit 'spines=u_spine*' | tee $(BUILD)/$(TOP_DESIGN)/final/spare_report.txt

# reference model
test-model:
	python3 -m pytest -q tests/test_model.py

# continuous integration
CI_STEPS = test-model reset-settle func bench-point synth-point place-point floorplan-check-point equiv-point synth-top early-point early-top \
  synth-l64 l64-bench

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
