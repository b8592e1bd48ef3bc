# bench of the 64-lag derivative, whose sources the Makefile writes
L64_DESIGN ?= $(L64_SOURCES)
L64_TB ?= $(L64)/src/tb/ddm_tb.sv
L64_CASES ?= tests/cases/l64
L64_TESTS ?= workload traffic reset_sweep
L64_SEED ?= 1
L64_THREADS ?= 2
L64_RUN = $(L64)/bench

L64_SRAM_MODELS = RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal $(SRAM_MACROS)

.PHONY: l64-bench

# the SRAM models without their timing checks, which fire at zero delay
l64-bench: $(L64_DESIGN)
	rm -rf $(L64_RUN)
	mkdir -p $(L64_RUN)
	{ echo +define+FUNCTIONAL; \
	  for model in $(L64_SRAM_MODELS); do echo $(KIT_REF)/sg13g2_sram/verilog/$$model.v; done; \
	  echo tb/cells/sg13g2_slgcp_1.sv; \
	  for file in $(call design_files,$(L64_DESIGN)); do echo $$file; done; \
	  echo $(L64_TB); } > $(L64_RUN)/files.f
	@failed=""; \
	for test in $(L64_TESTS); do \
	  echo "== $$test, cases from $(L64_CASES)"; \
	  $(call simulate_bench,$(L64_RUN)/files.f,ddm_tb,$(L64_SEED),$(L64_THREADS),+test=$$test +cases=$(L64_CASES)) \
	    > $(L64_RUN)/$$test.log 2>&1; status=$$?; \
	  grep -E '^(BENCH PASS|FIGURE input)|: [0-9]+ (records|checks)|LAGS' $(L64_RUN)/$$test.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(L64_RUN)/$$test.log; then \
	    tail -4 $(L64_RUN)/$$test.log; failed="$$failed $$test"; \
	    echo "== $$test failed (exit $$status), see $(L64_RUN)/$$test.log"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "l64-bench failed:$$failed"; exit 1; fi; \
	echo "l64-bench passed: $(L64_TESTS)"
