# ===========================================================================
# pnr.mk : how the layout scripts are run
# ===========================================================================

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifndef PNR
include $(TOOLS_DIR)/tools.mk
endif

# Thread count is pinned so that runs side by side stay within the machine.
PNR_THREADS ?= 4
PNR_FLAGS   := -exit -no_init -no_splash -threads $(PNR_THREADS)

# Settings of the tool itself, which the stages source once the design is read
export PNR_SETTINGS := $(TOOLS_DIR)/pnr_settings.tcl

# $(1) log file, $(2) script
pnr_run = $(PNR) $(PNR_FLAGS) -log $(1) $(2) > /dev/null
