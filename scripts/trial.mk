# the hand-off views placed in a chip of their own, outside CI
TOP_DESIGN ?= ddm_top
TRIAL_DIR ?= $(BUILD)/trial$(if $(filter-out ddm_top,$(TOP_DESIGN)),-$(TOP_DESIGN))
TRIAL_VIEWS ?= $(or $(HANDOFF),$(BUILD)/handoff)
TRIAL_LEF ?= $(TRIAL_VIEWS)/$(TOP_DESIGN).lef
TRIAL_GDS ?= $(BUILD)/$(TOP_DESIGN)/final/6_final.gds
TRIAL_ARGS ?=
TRIAL = $(or $(PYTHON),python3) scripts/integration_trial.py --block $(TOP_DESIGN) --lef $(TRIAL_LEF) \
  --gds $(TRIAL_GDS) --lib $(TRIAL_VIEWS)/$(TOP_DESIGN)_slow.lib --sdc $(TRIAL_VIEWS)/$(TOP_DESIGN).sdc \
  --platform $(BUILD)/platform/ihp-sg13g2 --openroad $(CHECK_OPENROAD_EXE) --threads 4 $(TRIAL_ARGS)

.PHONY: integration-trial integration-trial-fault

integration-trial:
	mkdir -p $(TRIAL_DIR)
	set -o pipefail; $(TRIAL) --out $(TRIAL_DIR)/good | tee $(TRIAL_DIR)/good.log

# passes only if the trial fails on its own copy of the LEF with one reserved track obstructed
integration-trial-fault:
	mkdir -p $(TRIAL_DIR)
	set -o pipefail; if $(TRIAL) --out $(TRIAL_DIR)/fault --blocked-track | tee $(TRIAL_DIR)/fault.log; then \
	  echo "integration trial passed with a reserved track obstructed"; exit 1; fi; \
	grep -q "obstructs 1 of the" $(TRIAL_DIR)/fault.log
