# ----------------------------------------------------------------------------
# top.mk: shannon_corr from synthesis to GDS and hand-off views
# ----------------------------------------------------------------------------

TOP_BUILD        := build/shannon_corr
TOP_THREADS      ?= 8
TOP_CPUS         ?= 0-7
TOP_ROUTE_THREADS ?= 14
TOP_ROUTE_CPUS    ?= 0-13
# The ECO's reroute leaves five cores to a sign-off run beside it
TOP_ECO_THREADS   ?= 10
TOP_ECO_CPUS      ?= 0-9
TOP_OPENROAD     := taskset -c $(TOP_CPUS) openroad -no_init -exit -threads $(TOP_THREADS) -log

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

# The routed slice's hand-off views: its abstract, the slow and fast models
# for the flow, and its netlist for counting the slice chains
TOP_SLICE_LEF     := $(SLICE_VIEWS)/corr_slice.lef
TOP_SLICE_LIBS    := $(SLICE_VIEWS)/corr_slice_slow.lib $(SLICE_VIEWS)/corr_slice_fast.lib
TOP_SLICE_NETLIST := $(SLICE_VIEWS)/corr_slice.v

# ----------------------------------------------------------------------------
# Floorplan, grid and placement
# ----------------------------------------------------------------------------

TOP_ENV          := TOP_BUILD=$(TOP_BUILD) TOP_SLICE_LEF=$(TOP_SLICE_LEF) \
                    TOP_SLICE_LIBS='$(TOP_SLICE_LIBS)' TOP_SLICE_NETLIST=$(TOP_SLICE_NETLIST)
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
$(eval $(call top_stage,global_place, $(TOP_BUILD)/2_5_scan.odb flow/top/edges.tcl $(TOP_TIMING),  3_1_global_place))
$(eval $(call top_stage,stitch,       $(TOP_BUILD)/3_1_global_place.odb $(TOP_SLICE_NETLIST) flow/top/chain_check.tcl, 3_2_stitch))
$(eval $(call top_stage,repair,       $(TOP_BUILD)/3_2_stitch.odb $(TOP_TIMING),                  3_3_repair))
$(eval $(call top_stage,detail_place, $(TOP_BUILD)/3_3_repair.odb $(TOP_TIMING),                  3_4_detail_place))
$(eval $(call top_stage,cts,          $(TOP_BUILD)/3_4_detail_place.odb $(TOP_TIMING),            4_1_cts))

# Detailed routing runs wider, at its own pinned thread count
$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb flow/top/detail_route.tcl
	$(TOP_ENV) TOP_IN=$< TOP_OUT=$@ \
	  taskset -c $(TOP_ROUTE_CPUS) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) \
	  -log $(TOP_BUILD)/5_2_route.log flow/top/detail_route.tcl

# The routed database's parasitics, extracted in a session of its own
# (flow/top/extract.tcl says why)
$(TOP_BUILD)/5_3_eco_before.spef: $(TOP_BUILD)/5_2_route.odb flow/top/extract.tcl $(TOP_TIMING)
	$(TOP_ENV) TOP_IN=$< TOP_SPEF=$@ \
	  $(TOP_OPENROAD) $(TOP_BUILD)/5_3_extract.log flow/top/extract.tcl

# Repair on those parasitics, in two rounds. The first forms the clock
# tree's long leaves again (leaves.tcl) and repairs on the global route's
# estimate for the nets that it changes; the second repairs what the first
# round's route left, on that route's extracted parasitics, where the first
# round's estimate of the changed clock nets had read setup +9.3 ps and the
# route read -19.3 ps (run top-route-8). Each round routes every signal net
# again on its guides, and is extracted in a session of its own.
# top_eco: stage, input database, its parasitics, leaves (1 or 0), added
# hold margin between the clocks in ps, corner of the port reference
define top_eco
$(TOP_BUILD)/$(1)_repaired.odb: $(2) $(3) flow/top/eco.tcl flow/top/leaves.tcl flow/top/pockets.tcl \
                                 flow/top/clock_nets.tcl flow/top/spef_merge.py $(TOP_TIMING)
	$(TOP_ENV) TOP_IN=$(2) TOP_OUT=$$@ TOP_SPEF=$(3) TOP_ECO_STAGE=$(1) TOP_ECO_LEAVES=$(4) \
	  TOP_ECO_CROSSING_HOLD=$(5) TOP_ECO_PORT_CORNER=$(6) \
	  taskset -c $(TOP_ECO_CPUS) openroad -no_init -exit -threads $(TOP_ECO_THREADS) \
	  -log $(TOP_BUILD)/$(1).log flow/top/eco.tcl

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1)_repaired.odb flow/top/eco_route.tcl
	TOP_BUILD=$(TOP_BUILD) TOP_IN=$$< TOP_OUT=$$@ TOP_ECO_STAGE=$(1) \
	  taskset -c $(TOP_ECO_CPUS) openroad -no_init -exit -threads $(TOP_ECO_THREADS) \
	  -log $(TOP_BUILD)/$(1)_route.log flow/top/eco_route.tcl

$(TOP_BUILD)/$(1).spef: $(TOP_BUILD)/$(1).odb flow/top/extract.tcl $(TOP_TIMING)
	$(TOP_ENV) TOP_IN=$$< TOP_SPEF=$$@ \
	  $(TOP_OPENROAD) $(TOP_BUILD)/$(1)_extract.log flow/top/extract.tcl
endef

# The third round repairs the second round's last misses on its route, hold
# between the clocks and one slew pin, with the hold margin and the port
# reference of eco.tcl (run top-route-9).
# Stage     input database                 its parasitics                    leaves, margin, corner
$(eval $(call top_eco,5_3_eco,$(TOP_BUILD)/5_2_route.odb,$(TOP_BUILD)/5_3_eco_before.spef,1,0,))
$(eval $(call top_eco,5_4_eco,$(TOP_BUILD)/5_3_eco.odb,$(TOP_BUILD)/5_3_eco.spef,0,0,))
$(eval $(call top_eco,5_5_eco,$(TOP_BUILD)/5_4_eco.odb,$(TOP_BUILD)/5_4_eco.spef,0,10,slow))

$(eval $(call top_stage,final,        $(TOP_BUILD)/5_5_eco.odb,                                   6_final))

# Scan swap by the slice flow's own script
$(TOP_BUILD)/2_5_scan.odb: $(TOP_BUILD)/2_4_pdn.odb flow/slice/scan.tcl
	SLICE_IN=$< SLICE_OUT=$@ $(TOP_OPENROAD) $(TOP_BUILD)/2_5_scan.log flow/slice/scan.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The stage takes its pictures in the same session, where the router's
# congestion map lives, so it runs with the GUI drawing off screen.
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_1_cts.odb flow/top/global_route.tcl flow/top/bands.tcl flow/top/crossing.tcl $(TOP_TIMING)
	$(TOP_ENV) TOP_IN=$< TOP_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  taskset -c $(TOP_CPUS) openroad -no_init -exit -gui -threads $(TOP_THREADS) \
	  -log $(TOP_BUILD)/5_1_grt.log flow/top/global_route.tcl

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# As for the slice, with the routed slice's GDS merged beside the cells'
TOP_LYT := $(TOP_BUILD)/klayout.lyt

$(TOP_LYT): $(SLICE_PLATFORM)/KLayout/asap7.lyt $(TOP_SLICE_LEF)
	@mkdir -p $(TOP_BUILD)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --lef-files $(SLICE_LEFS) $(abspath $(TOP_SLICE_LEF)) \
	  --reference-dir $(TOP_BUILD)

# The DEF is streamed after scripts/def_path_ends.py has split the paths
# whose short last segment the DEF reader would end short of the database's
# metal (the script says how).
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_LYT) $(SLICE_DIR)/6_final.gds scripts/def_path_ends.py
	$(PYTHON) scripts/def_path_ends.py $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final_stream.def
	GDS_ALLOW_EMPTY='fakeram7_64x256' \
	klayout -zz \
	  -rd design_name=shannon_corr \
	  -rd in_def=$$(realpath $(TOP_BUILD)/6_final_stream.def) \
	  -rd in_files="$(SLICE_CELL_GDS) $$(realpath $(SLICE_DIR)/6_final.gds)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(TOP_LYT) \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/6_gds.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/6_gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The abstract and netlist, each corner's model and parasitics and each
# mode's constraints, one openroad session each, as for the slice
TOP_VIEWS     := $(TOP_BUILD)/views
TOP_VIEW_SET  := $(TOP_VIEWS)/shannon_corr.lef $(TOP_VIEWS)/shannon_corr.v $(TOP_VIEWS)/shannon_corr.gds \
                 $(foreach corner,$(SLICE_CORNERS),$(TOP_VIEWS)/shannon_corr_$(corner).lib) \
                 $(foreach corner,$(SLICE_CORNERS),$(TOP_VIEWS)/shannon_corr_$(corner).spef) \
                 $(foreach mode,$(SLICE_MODES),$(TOP_VIEWS)/shannon_corr_$(mode).sdc) \
                 $(TOP_VIEWS)/shannon_corr_notes.txt
TOP_VIEW_ENV  := TOP_IN=$(TOP_BUILD)/6_final.odb TOP_VIEWS=$(TOP_VIEWS) TOP_SDC=flow/shannon_corr.sdc \
                 TOP_SLICE_VIEWS=$(SLICE_VIEWS)

$(TOP_VIEWS)/shannon_corr.lef $(TOP_VIEWS)/shannon_corr.v &: $(TOP_BUILD)/6_final.odb flow/top/views.tcl
	@mkdir -p $(TOP_VIEWS)/logs
	$(TOP_VIEW_ENV) TOP_VIEW=lef \
	  $(TOP_OPENROAD) $(TOP_VIEWS)/logs/lef.log flow/top/views.tcl

$(TOP_VIEWS)/shannon_corr_%.lib $(TOP_VIEWS)/shannon_corr_%.spef: $(TOP_BUILD)/6_final.odb flow/top/views.tcl \
                                                                  flow/shannon_corr.sdc $(SLICE_VIEW_SET)
	@mkdir -p $(TOP_VIEWS)/logs
	$(TOP_VIEW_ENV) TOP_VIEW=$* \
	  $(TOP_OPENROAD) $(TOP_VIEWS)/logs/$*.log flow/top/views.tcl

TOP_MODE_SPEF := $(TOP_VIEWS)/shannon_corr_slow.spef

$(TOP_VIEWS)/shannon_corr_%.sdc: $(TOP_BUILD)/6_final.odb flow/top/views.tcl flow/shannon_corr.sdc \
                                 $(TOP_MODE_SPEF) $(SLICE_VIEW_SET)
	@mkdir -p $(TOP_VIEWS)/logs
	$(TOP_VIEW_ENV) TOP_VIEW=$* TOP_MODE_SPEF=$(TOP_MODE_SPEF) \
	  $(TOP_OPENROAD) $(TOP_VIEWS)/logs/$*.log flow/top/views.tcl

$(TOP_VIEWS)/shannon_corr.gds: $(TOP_BUILD)/6_final.gds
	@mkdir -p $(TOP_VIEWS)
	cp $< $@

# The top's timing views rest on the slice's, so its notes come after them
$(TOP_VIEWS)/shannon_corr_notes.txt: $(filter-out %_notes.txt,$(TOP_VIEW_SET)) $(SLICE_HANDOFF) scripts/view_notes.py
	$(PYTHON) scripts/view_notes.py \
	  --design   shannon_corr \
	  --views    $(TOP_VIEWS) \
	  --database $(TOP_BUILD)/6_final.odb \
	  --sdc      flow/shannon_corr.sdc \
	  --corners  $(SLICE_CORNERS) \
	  --modes    $(SLICE_MODES) \
	  --output   cost_valid \
	  --slice    $(SLICE_VIEWS)/corr_slice_notes.txt \
	  --out      $@

# ----------------------------------------------------------------------------
# Reports and picture
# ----------------------------------------------------------------------------

# save_image needs Qt, which runs here without a display
$(TOP_BUILD)/shannon_corr_routed.png: $(TOP_BUILD)/6_final.odb flow/image_route.tcl
	IMAGE_IN=$< IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) $(TOP_BUILD)/image_route.log flow/image_route.tcl

# The README's small picture
$(TOP_BUILD)/shannon_corr_small.png: $(TOP_BUILD)/6_final.odb flow/image_route.tcl
	IMAGE_IN=$< IMAGE_OUT=$@ IMAGE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) $(TOP_BUILD)/image_small.log flow/image_route.tcl

# The threshold voltage mix is counted by the slice flow's own script
$(TOP_BUILD)/3_place_report.txt: $(TOP_BUILD)/3_4_detail_place.odb flow/top/report.tcl scripts/slvt_share.py $(TOP_TIMING)
	$(TOP_ENV) TOP_IN=$< TOP_OUT=$@.new $(TOP_OPENROAD) $(TOP_BUILD)/3_place_report.log flow/top/report.tcl
	openroad -no_init -python -exit scripts/slvt_share.py $< >> $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-place top-cts top-route top-gds top-views top-report top-clean
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_4_pdn.odb
top-place: $(TOP_BUILD)/3_4_detail_place.odb
top-cts: $(TOP_BUILD)/4_1_cts.odb
top-route: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/5_5_eco.spef $(TOP_BUILD)/shannon_corr_routed.png \
           $(TOP_BUILD)/shannon_corr_small.png
top-gds: $(TOP_BUILD)/6_final.gds
top-views: $(TOP_VIEW_SET)
top-report: $(TOP_BUILD)/3_place_report.txt

top-clean:
	rm -rf $(TOP_BUILD)
