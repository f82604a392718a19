# ORFS settings for synthesis of the patched top (release 1.2)
# Release 1.1's settings, read from the patched copy of the sources
include flow/nlm_top/config.mk

SOURCE = build/nlm_top_eco/source
export VERILOG_FILES = $(sort $(wildcard $(SOURCE)/rtl/common/*.sv)) $(sort $(wildcard $(SOURCE)/rtl/top/*.sv))
export SDC_FILE = $(SOURCE)/constraints/nlm_top.func.sdc
