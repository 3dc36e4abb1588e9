# ----------------------------------------------------------------------------
# config.mk: corr_slice synthesis settings for ORFS
# ----------------------------------------------------------------------------

export PLATFORM               = asap7
export DESIGN_NAME            = corr_slice

export VERILOG_FILES          = $(sort $(wildcard rtl/common/*.v)) \
                                $(sort $(wildcard rtl/slice/*.v))
export SDC_FILE               = flow/corr_slice.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# slang elaborates the dot product's constant functions in seconds, where the
# built-in Verilog frontend takes many minutes
export SYNTH_HDL_FRONTEND     = slang

# Map at the slow corner, where setup is judged
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map and Yosys's own ABC pass give slow multiplier trees at
# this size. Leave full adders to ABC's speed script, which may pick from three
# threshold voltages. LVT comes first, so flops and tie cells are LVT.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ASAP7_USE_VT           = LVT RVT SLVT
