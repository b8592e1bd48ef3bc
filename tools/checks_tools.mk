# four-state run of one of the project's own benches, on at most four threads:
# $(call check_simulate,file list,top,seed)
define check_simulate
$(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads 4
endef

# timer and layout database that run the checks' Tcl scripts, and the cell
# model writer of the scan shift
CHECK_STA_EXE ?= sta
CHECK_OPENROAD_EXE ?= openroad
CHECK_YOSYS_EXE ?= yosys
