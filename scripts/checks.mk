# the project's own checks, on the routed levels unless CHECK_STAGE = placed
# CHECK_ARGS passes options to one check, such as a tighter limit, and CHECK_WORK
# moves its outputs out of build/checks/STAGE
# POINT_DESIGN and TOP_DESIGN name a derivative's levels, whose outputs go to
# build/checks/STAGE-TOP_DESIGN, and TOP_JSON its top's design file
CHECK_STAGE ?= final
CHECK_SEED ?= 1
CHECK_ARGS ?=
POINT_DESIGN ?= ddm_point
TOP_DESIGN ?= ddm_top
TOP_JSON ?= design.json
CHECKS = flat-timing clock-latency reset-tree utilization ir-drop scan-shift reset-xcheck

include tools/checks_tools.mk

CHECK_PYTHON = BUILD_DIR=$(BUILD) $(if $(CHECK_WORK),CHECK_WORK=$(CHECK_WORK)) CHECK_STA=$(CHECK_STA_EXE) \
  POINT_DESIGN=$(POINT_DESIGN) TOP_DESIGN=$(TOP_DESIGN) \
  CHECK_OPENROAD=$(CHECK_OPENROAD_EXE) CHECK_YOSYS=$(CHECK_YOSYS_EXE) $(or $(PYTHON),python3)

.PHONY: checks $(CHECKS) reset-settle

checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed: $(CHECKS)"

flat-timing:
	$(CHECK_PYTHON) scripts/flat_timing.py --stage $(CHECK_STAGE) $(CHECK_ARGS)

clock-latency:
	$(CHECK_PYTHON) scripts/clock_latency.py --stage $(CHECK_STAGE) $(CHECK_ARGS)

reset-tree:
	$(CHECK_PYTHON) scripts/reset_tree.py --stage $(CHECK_STAGE) $(CHECK_ARGS)

utilization:
	$(CHECK_PYTHON) scripts/utilization.py --stage $(CHECK_STAGE) $(CHECK_ARGS)

ir-drop:
	$(CHECK_PYTHON) scripts/ir_drop.py --stage $(CHECK_STAGE) $(CHECK_ARGS)

scan-shift:
	$(CHECK_PYTHON) scripts/scan_shift.py --stage $(CHECK_STAGE) --seed $(CHECK_SEED) \
	  --command '$(call check_simulate,@FILES@,scan_shift_tb,@SEED@)' $(CHECK_ARGS)

# the RTL, whatever the stage
XCHECK_FILES = $(BUILD)/checks/reset_xcheck$(if $(filter-out ddm_top,$(TOP_DESIGN)),-$(TOP_DESIGN))/files.f

reset-xcheck:
	$(CHECK_PYTHON) scripts/reset_xcheck.py --files $(XCHECK_FILES) --design $(TOP_JSON) \
	  --command '$(call check_simulate,$(XCHECK_FILES),reset_xcheck_tb,$(CHECK_SEED))' $(CHECK_ARGS)

# the RTL with settle delays on the nets that a reset clears; a test, not one of CHECKS
SETTLE_FILES = $(BUILD)/checks/reset_settle$(if $(filter-out ddm_top,$(TOP_DESIGN)),-$(TOP_DESIGN))/files.f

reset-settle:
	$(CHECK_PYTHON) scripts/reset_settle.py --files $(SETTLE_FILES) --design $(TOP_JSON) \
	  --command '$(call check_simulate,$(SETTLE_FILES),reset_settle_tb,$(CHECK_SEED))' $(CHECK_ARGS)
