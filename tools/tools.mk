SYNTH_TOOL := gatesyn
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# place and route engine of the stock flow
PNR_EXE := /usr/local/bin/laypnr

export PDK_ROOT ?= /opt/pdk
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STD_SLOW_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# synthesis: $(call synthesize,top,sdc,sources,black boxes,extra libraries)
define synthesize
mkdir -p $(@D)
$(SYNTH_TOOL) tools/synth.tcl top $(1) out $(@D) sdc $(2) files "$(3)" blackboxes "$(4)" libs "$(5)" > $(@D)/$(1).log 2>&1 \
  || { tail -20 $(@D)/$(1).log; exit 1; }
endef

# equivalence reference: $(call write_reference,top,sources,output)
define write_reference
mkdir -p $(dir $(3))
$(SYNTH_TOOL) ref --top $(1) --threads 4 --lib $(STD_SLOW_LIB) $(addprefix --lib ,$(SRAM_SLOW_LIBS)) \
  --findings $(3).findings -o $(3) $(2) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

# equivalence job: $(call write_job,top,clocks,control rule,folder)
comma := ,
quoted_libs = $(subst ' ','$(comma) ',$(foreach lib,$(STD_SLOW_LIB) $(SRAM_SLOW_LIBS),'$(lib)'))
define write_job
sed -e "s|@TOP@|$(1)|g" -e "s|@LIBS@|$(quoted_libs)|" -e "s|@CLOCKS@|$(2)|" \
  -e "s|@CONTROL_RULE@|$(3)|" tools/eqcheck.yaml > $(4)/job.yaml
endef

# equivalence: $(call prove_equivalent,folder), run in the real folder with the inputs one folder below
define prove_equivalent
cd "$$(realpath $(1))" && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  tail -5 eqcheck.log; exit $$status
endef

# simulation: $(call simulate,file list,top,seed)
define simulate
$(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)
endef

# testbench run: $(call simulate_bench,file list,top,seed,threads,plusargs)
# the first error ends the run, since a failed assertion of the design
# would otherwise leave the bench running on to its own verdict
define simulate_bench
$(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(4) --stop-after-errors 1 $(5)
endef
