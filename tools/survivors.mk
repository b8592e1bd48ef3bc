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
    -e "s|@RESET@|rst_n|" -e "s|@BUDGET@|$(SURVIVOR_BUDGET)|" tools/eqcheck_reset.yaml > $$folder/job.yaml \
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
