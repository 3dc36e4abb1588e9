# ----------------------------------------------------------------------------
# flat.mk: flat timing across shannon_corr and its slices
# ----------------------------------------------------------------------------

FLAT_DIR            ?= build/flat_timing
FLAT_TOP_NETLIST    ?= build/shannon_corr/6_final.v
FLAT_TOP_SPEF       ?= build/shannon_corr/views/shannon_corr_{corner}.spef
FLAT_SLICE_NETLIST  ?= build/corr_slice/views/corr_slice.v
FLAT_SLICE_SPEF     ?= build/corr_slice/views/corr_slice_{corner}.spef
FLAT_TOP_ODB        ?= build/shannon_corr/6_final.odb
FLAT_SLICE_LIBERTY  ?= build/corr_slice/views/corr_slice_{corner}.lib
FLAT_SDC            ?= flow/shannon_corr.sdc
FLAT_SLICE_CONFIG   ?= signoff/corr_slice.toml

# A run that leaves a session out ends in FAIL
FLAT_CORNERS        ?= slow fast
FLAT_MODES          ?= func shift shift_free

# With every, the top's port reference counts the slices' flops too,
# unlike sign-off's top run, so the comparison with that run fails
FLAT_PORT_REFERENCE ?= top

# Two sessions of one thread each, on the cores in FLAT_CPUS
FLAT_JOBS           ?= 2
FLAT_THREADS        ?= 1
FLAT_CPUS           ?= 8-9

.PHONY: flat-timing flat-timing-dev

flat-timing:
	taskset -c $(FLAT_CPUS) $(PYTHON) scripts/flat_timing.py \
	  --top-netlist    $(FLAT_TOP_NETLIST) \
	  --top-spef       $(FLAT_TOP_SPEF) \
	  --slice-netlist  $(FLAT_SLICE_NETLIST) \
	  --slice-spef     $(FLAT_SLICE_SPEF) \
	  --sdc            $(FLAT_SDC) \
	  --slice-config   $(FLAT_SLICE_CONFIG) \
	  --top-odb        $(FLAT_TOP_ODB) \
	  --slice-liberty  $(FLAT_SLICE_LIBERTY) \
	  --port-reference $(FLAT_PORT_REFERENCE) \
	  --corners        $(FLAT_CORNERS) \
	  --modes          $(FLAT_MODES) \
	  --out            $(FLAT_DIR) \
	  --jobs           $(FLAT_JOBS) \
	  --threads        $(FLAT_THREADS)

# The top at global route has no parasitics, so this run exercises the
# script and always ends in FAIL.
flat-timing-dev: FLAT_TOP_NETLIST := build/dev/shannon_corr_groute.v
flat-timing-dev: FLAT_TOP_SPEF    := none
flat-timing-dev: flat-timing
