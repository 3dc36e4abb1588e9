# ----------------------------------------------------------------------------
# top.mk: shannon_corr from synthesis to the global route check
# ----------------------------------------------------------------------------

TOP_BUILD        := build/shannon_corr
TOP_THREADS      ?= 4
TOP_OPENROAD     := openroad -no_init -exit -threads $(TOP_THREADS) -log

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# DFFHQx4, which Yosys would otherwise pick for every flop and which has no
# scan twin.
TOP_ORFS         := $(TOP_BUILD)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/shannon_corr/base
TOP_DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_ORFS_MAKE    := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                      DESIGN_CONFIG=flow/top/config.mk \
                      WORK_HOME=$(abspath $(TOP_ORFS)) \
                      NUM_CORES=$(TOP_THREADS) \
                      DONT_USE_CELLS='$(TOP_DONT_USE)'
# The slice is a black box here, so only its ports can change the netlist
TOP_RTL          := $(wildcard rtl/common/*.v rtl/top/*.v) rtl/slice/corr_slice.v

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) flow/top/config.mk flow/top/synth_hook.tcl flow/shannon_corr.sdc
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP_BUILD)
	$(TOP_ORFS_MAKE) $(abspath $(TOP_ORFS_RESULTS))/1_2_yosys.v
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/shannon_corr/base/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

# The abstract comes from the slice's placed database, with a typical model
# beside the two that the flow reads, since sign-off asks for one. Until the
# placed database exists, the floorplan runs on an outline view that the
# slice's own floorplan, pin and grid scripts build around its RTL ports.
TOP_SLICE_PLACED := build/corr_slice/3_3_detail_place.odb
TOP_ABSTRACT     := $(TOP_BUILD)/abstract
TOP_SLICE_VIEWS  := $(TOP_ABSTRACT)/corr_slice.lef \
                    $(TOP_ABSTRACT)/corr_slice_slow.lib \
                    $(TOP_ABSTRACT)/corr_slice_typical.lib \
                    $(TOP_ABSTRACT)/corr_slice_fast.lib
TOP_OUTLINE      := $(TOP_ABSTRACT)/outline

$(TOP_ABSTRACT)/corr_slice.lef: $(TOP_SLICE_PLACED) flow/corr_slice.sdc flow/top/abstract.tcl
	mkdir -p $(TOP_ABSTRACT)
	SLICE_PLACED=$(TOP_SLICE_PLACED) ABSTRACT_DIR=$(TOP_ABSTRACT) VIEW=lef \
	  $(TOP_OPENROAD) $(TOP_ABSTRACT)/lef.log flow/top/abstract.tcl

$(TOP_ABSTRACT)/corr_slice_%.lib: $(TOP_SLICE_PLACED) flow/corr_slice.sdc flow/top/abstract.tcl
	mkdir -p $(TOP_ABSTRACT)
	SLICE_PLACED=$(TOP_SLICE_PLACED) ABSTRACT_DIR=$(TOP_ABSTRACT) VIEW=$* \
	  $(TOP_OPENROAD) $(TOP_ABSTRACT)/$*.log flow/top/abstract.tcl

$(TOP_OUTLINE)/corr_slice.lef: rtl/slice/corr_slice.v flow/top/slice_outline.tcl flow/top/abstract.tcl \
                              flow/slice/floorplan.tcl flow/slice/pins.tcl flow/slice/pdn.tcl
	mkdir -p $(TOP_OUTLINE)
	yosys -q -p "read_verilog -sv rtl/slice/corr_slice.v; \
	  blackbox corr_slice; write_verilog -blackboxes $(TOP_OUTLINE)/corr_slice_ports.v"
	OUTLINE_DIR=$(TOP_OUTLINE) \
	  $(TOP_OPENROAD) $(TOP_OUTLINE)/0_ports.log flow/top/slice_outline.tcl
	SLICE_IN=$(TOP_OUTLINE)/0_ports.odb SLICE_OUT=$(TOP_OUTLINE)/1_floorplan.odb \
	  $(TOP_OPENROAD) $(TOP_OUTLINE)/1_floorplan.log flow/slice/floorplan.tcl
	SLICE_IN=$(TOP_OUTLINE)/1_floorplan.odb SLICE_OUT=$(TOP_OUTLINE)/2_pins.odb \
	  $(TOP_OPENROAD) $(TOP_OUTLINE)/2_pins.log flow/slice/pins.tcl
	SLICE_IN=$(TOP_OUTLINE)/2_pins.odb SLICE_OUT=$(TOP_OUTLINE)/3_pdn.odb \
	  $(TOP_OPENROAD) $(TOP_OUTLINE)/3_pdn.log flow/slice/pdn.tcl
	SLICE_PLACED=$(TOP_OUTLINE)/3_pdn.odb ABSTRACT_DIR=$(TOP_OUTLINE) VIEW=lef \
	  $(TOP_OPENROAD) $(TOP_OUTLINE)/4_lef.log flow/top/abstract.tcl

.PHONY: top-abstract top-outline
top-abstract: $(TOP_SLICE_VIEWS)
top-outline: $(TOP_OUTLINE)/corr_slice.lef

# The stages use the abstract once it exists, else the outline
ifneq ($(wildcard $(TOP_SLICE_PLACED)),)
TOP_SLICE_LEF    := $(TOP_ABSTRACT)/corr_slice.lef
TOP_SLICE_LIBS   := $(TOP_ABSTRACT)/corr_slice_slow.lib $(TOP_ABSTRACT)/corr_slice_fast.lib
else
TOP_SLICE_LEF    := $(TOP_OUTLINE)/corr_slice.lef
TOP_SLICE_LIBS   :=
endif

# ----------------------------------------------------------------------------
# Floorplan, grid and placement
# ----------------------------------------------------------------------------

TOP_ENV          := TOP_BUILD=$(TOP_BUILD) TOP_SLICE_LEF=$(TOP_SLICE_LEF) \
                    TOP_SLICE_LIBS='$(TOP_SLICE_LIBS)'
TOP_TIMING       := flow/top/load.tcl flow/slice/load.tcl flow/shannon_corr.sdc $(TOP_SLICE_LIBS)

# top_stage: script, inputs (the database first), output
define top_stage
$(TOP_BUILD)/$(strip $(3)).odb: $(2) flow/top/$(strip $(1)).tcl
	$(TOP_ENV) TOP_IN=$$< TOP_OUT=$$@ \
	  $(TOP_OPENROAD) $(TOP_BUILD)/$(strip $(3)).log flow/top/$(strip $(1)).tcl
endef

# Script         inputs                                                   output
$(eval $(call top_stage,floorplan,    $(TOP_BUILD)/1_synth.v flow/top/bands.tcl $(TOP_SLICE_LEF), 2_1_floorplan))
$(eval $(call top_stage,macros,       $(TOP_BUILD)/2_1_floorplan.odb flow/top/bands.tcl,          2_2_macros))
$(eval $(call top_stage,pins,         $(TOP_BUILD)/2_2_macros.odb,                                2_3_pins))
$(eval $(call top_stage,pdn,          $(TOP_BUILD)/2_3_pins.odb,                                  2_4_pdn))
$(eval $(call top_stage,global_place, $(TOP_BUILD)/2_5_scan.odb $(TOP_TIMING),                    3_1_global_place))
$(eval $(call top_stage,repair,       $(TOP_BUILD)/3_1_global_place.odb $(TOP_TIMING),            3_2_repair))
$(eval $(call top_stage,detail_place, $(TOP_BUILD)/3_2_repair.odb $(TOP_TIMING),                  3_3_detail_place))

# Scan swap by the slice flow's own script
$(TOP_BUILD)/2_5_scan.odb: $(TOP_BUILD)/2_4_pdn.odb flow/slice/scan.tcl
	SLICE_IN=$< SLICE_OUT=$@ $(TOP_OPENROAD) $(TOP_BUILD)/2_5_scan.log flow/slice/scan.tcl

# ----------------------------------------------------------------------------
# Global route check
# ----------------------------------------------------------------------------

# The check takes its pictures in the same session, where the router's
# congestion map lives, so it runs with the GUI drawing off screen.
$(TOP_BUILD)/4_groute.odb: $(TOP_BUILD)/3_3_detail_place.odb flow/top/groute.tcl flow/top/bands.tcl $(TOP_TIMING)
	$(TOP_ENV) TOP_IN=$< TOP_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -gui -threads $(TOP_THREADS) -log $(TOP_BUILD)/4_groute.log flow/top/groute.tcl

# ----------------------------------------------------------------------------
# Report at placement
# ----------------------------------------------------------------------------

# The threshold voltage mix is counted by the slice flow's own script
$(TOP_BUILD)/3_place_report.txt: $(TOP_BUILD)/3_3_detail_place.odb flow/top/report.tcl scripts/slvt_share.py $(TOP_TIMING)
	$(TOP_ENV) TOP_IN=$< TOP_OUT=$@.new $(TOP_OPENROAD) $(TOP_BUILD)/3_place_report.log flow/top/report.tcl
	openroad -no_init -python -exit scripts/slvt_share.py $< >> $@.new
	mv $@.new $@

.PHONY: top-synth top-floorplan top-place top-groute top-report top-clean
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_4_pdn.odb
top-place: $(TOP_BUILD)/3_3_detail_place.odb
top-groute: $(TOP_BUILD)/4_groute.odb
top-report: $(TOP_BUILD)/3_place_report.txt

top-clean:
	rm -rf $(TOP_BUILD)
