# mutants of the Doppler stage that change none of its outputs, each proved
# against the released RTL from reset (verification chapter, Survivors of the
# partition's run)
SURVIVOR_MUTANTS ?= factor_power_unreset
SURVIVOR_BUDGET ?= 1800
SURVIVORS = $(BUILD)/ddm_point/survivors
SURVIVOR_UNIT = ddm_point_doppler
SURVIVOR_FILES = rtl/common/ddm_pkg.sv rtl/common/ddm_clock_gate.sv rtl/point/ddm_point_doppler.sv rtl/point/ddm_point_multiplier.sv
POINT_LAGS := $(shell sed -n 's/.*localparam int LAGS = \([0-9]*\);.*/\1/p' rtl/common/ddm_pkg.sv)

# both designs in Yosys's gate cells with the clock gate cell as a box. The RTL
# holds no x, but the reader gives one for selections that no index reaches,
# and these are read as 0 in both designs.
LOWER_PASSES = hierarchy -top $(SURVIVOR_UNIT); proc; flatten; memory -nomap; memory_map; \
  opt_expr -mux_undef; opt_dff -nodffe -nosdff; techmap; setundef -zero; opt_clean

# $(call lower_unit,source folder,netlist)
define lower_unit
yosys -q -l $(2).log -p "read_liberty -lib $(STD_SLOW_LIB); \
  read_slang --ignore-assertions --top $(SURVIVOR_UNIT) -G LAGS=$(POINT_LAGS) $(addprefix $(1)/,$(SURVIVOR_FILES)); \
  $(LOWER_PASSES); write_verilog -noattr -noexpr $(2)" > /dev/null
endef

# $(call prove_mutant,name), in a folder of its own with the inputs one folder below
define prove_mutant
folder=$(SURVIVORS)/$(1); \
mkdir -p $$folder/golden $$folder/candidate && cp -r rtl $$folder/rtl \
  && patch -s -p1 -d $$folder < tests/cases/mutants/$(1).patch \
  && $(call lower_unit,.,$$folder/golden/$(SURVIVOR_UNIT).v) && touch $$folder/golden/$(SURVIVOR_UNIT).boxes \
  && $(call lower_unit,$$folder,$$folder/candidate/$(SURVIVOR_UNIT).v) \
  && sed -e "s|@TOP@|$(SURVIVOR_UNIT)|g" -e "s|@LIBS@|'$(STD_SLOW_LIB)'|" -e "s|@CLOCKS@|'clk'|" \
    -e "s|@RESET@|rst_n: 0|" -e "s|@CONSTANTS@|scan_en: 0|" -e "s|@BUDGET@|$(SURVIVOR_BUDGET)|" \
    tools/eqcheck_reset.yaml > $$folder/job.yaml \
  && (cd "$$(realpath $$folder)" && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1)
endef

.PHONY: survivor-proofs
survivor-proofs:
	rm -rf $(SURVIVORS)
	@failed=0; \
	for mutant in $(SURVIVOR_MUTANTS); do \
	  if $(call prove_mutant,$$mutant); then echo "$$mutant: proved"; \
	  else echo "$$mutant: not proved (exit $$?)"; failed=$$((failed + 1)); fi; \
	  grep -h "Verdict" $(SURVIVORS)/$$mutant/eqcheck.log | sed 's/^.*Verdict/Verdict/' | cut -c 1-200; \
	done; \
	echo "$$failed of $(words $(SURVIVOR_MUTANTS)) not proved"; \
	[ $$failed -eq 0 ]

# a mutant of a copy of ddm_point, proved on the whole top from the top's
# resets (verification chapter, Proof on the top)
TOP_SURVIVOR_MUTANT ?= point0_enable_unreset
TOP_SURVIVOR_BUDGET ?= 1800
TOP_SURVIVOR = $(BUILD)/ddm_top/survivors/$(TOP_SURVIVOR_MUTANT)

# instances of ddm_top read as boxes in both designs, for a smaller scope
TOP_SURVIVOR_BOXES ?=

# free registers beside several clocks: refused stops a search that gets far
# enough at a control hazard, and best_effort lets the crossings off
TOP_SURVIVOR_CROSSINGS ?= refused

# the hierarchy is kept until the boxes are cut, which gives every instance a
# module of its own (TYPE$ddm_top.INSTANCE); the lowering is that of the stage
top_box_modules = $(foreach box,$(TOP_SURVIVOR_BOXES),*ddm_top.$(box))
TOP_LOWER_PASSES = hierarchy -top ddm_top; $(if $(TOP_SURVIVOR_BOXES),blackbox $(top_box_modules);) \
  hierarchy -top ddm_top; proc; flatten; memory -nomap; memory_map; \
  opt_expr -mux_undef; opt_dff -nodffe -nosdff; techmap; setundef -zero; opt_clean

# $(call lower_top,source folder,netlist folder)
define lower_top
yosys -q -l $(2)/ddm_top.log -p "read_liberty -lib $(STD_SLOW_LIB); $(foreach lib,$(SRAM_SLOW_LIBS),read_liberty -lib $(lib);) \
  read_slang --ignore-assertions --keep-hierarchy --top ddm_top $(addprefix $(1)/,$(TOP_RTL)); \
  $(TOP_LOWER_PASSES); write_verilog -noattr -noexpr $(2)/ddm_top.v; \
  $(if $(TOP_SURVIVOR_BOXES),select $(addprefix =,$(top_box_modules)),select -none); write_verilog -blackboxes -selected $(2)/ddm_top.boxes" > /dev/null
endef

top_resets = core_rst_n: 0, samp_rst_n: 0, reg_rst_n: 0

.PHONY: top-survivor-proof
top-survivor-proof:
	rm -rf $(TOP_SURVIVOR)
	mkdir -p $(TOP_SURVIVOR)/golden $(TOP_SURVIVOR)/candidate
	cp -r rtl $(TOP_SURVIVOR)/rtl
	patch -s -p1 -d $(TOP_SURVIVOR) < tests/cases/mutants/$(TOP_SURVIVOR_MUTANT).patch
	$(call lower_top,.,$(TOP_SURVIVOR)/golden)
	$(call lower_top,$(TOP_SURVIVOR),$(TOP_SURVIVOR)/candidate)
	@! cmp -s $(TOP_SURVIVOR)/golden/ddm_top.v $(TOP_SURVIVOR)/candidate/ddm_top.v \
	  || { echo "$(TOP_SURVIVOR_MUTANT): both netlists are the same, so the boxes hold the mutant"; exit 1; }
	sed -e "s|@TOP@|ddm_top|g" -e "s|@LIBS@|$(quoted_libs)|" -e "s|@CLOCKS@|'core_clk', 'samp_clk', 'reg_clk'|" \
	  -e "s|@RESET@|$(top_resets)|" -e "s|@CONSTANTS@|scan_en: 0, test_mode: 0|" -e "s|@BUDGET@|$(TOP_SURVIVOR_BUDGET)|" \
	  tools/eqcheck_reset.yaml > $(TOP_SURVIVOR)/job.yaml
	echo "crossings: $(TOP_SURVIVOR_CROSSINGS)" >> $(TOP_SURVIVOR)/job.yaml
	@cd "$$(realpath $(TOP_SURVIVOR))" && /usr/bin/time -f "%e s" -o wall.txt $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; grep -h "Found difference for\|Verdict" eqcheck.log | sed 's/^.*\[eqcheck\] //' | cut -c 1-400; \
	if [ $$status -eq 0 ]; then echo "$(TOP_SURVIVOR_MUTANT): proved in $$(tail -1 wall.txt)"; \
	else echo "$(TOP_SURVIVOR_MUTANT): not proved (exit $$status) after $$(tail -1 wall.txt)"; fi; \
	exit $$status
