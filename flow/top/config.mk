# ----------------------------------------------------------------------------
# config.mk: shannon_corr synthesis settings for ORFS
# ----------------------------------------------------------------------------

export PLATFORM               = asap7
export DESIGN_NAME            = shannon_corr

# The slice RTL is read only for its ports. It is hardened on its own and
# stays a black box here, so the top's cell count is its own logic. The slang
# front end skips a black box's body, which Yosys's own front end would
# elaborate in full first.
export VERILOG_FILES          = $(sort $(wildcard rtl/common/*.v)) \
                                $(sort $(wildcard rtl/top/*.v)) \
                                $(sort $(wildcard rtl/slice/*.v))
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = corr_slice
export SYNTH_CANONICALIZE_TCL = flow/top/synth_hook.tcl
export SDC_FILE               = flow/shannon_corr.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Map at the slow corner, where setup is judged
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Same mapping as the slice: no stock adder map, ABC's speed script alone,
# three threshold voltages with LVT first for flops and tie cells
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ASAP7_USE_VT           = LVT RVT SLVT
