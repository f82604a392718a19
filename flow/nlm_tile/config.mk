# ORFS settings for the tile's synthesis
export DESIGN_NAME = nlm_tile
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
export SDC_FILE = constraints/nlm_tile.func.sdc
export SYNTH_HDL_FRONTEND = slang
# Unpacked arrays stay registers, with their RTL names.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# Corners
IHP_LIB = $(PLATFORM_DIR)/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(IHP_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(IHP_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The area script maps for delay here and gave the faster logic on IHP.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
