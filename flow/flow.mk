# ----------------------------------------------------------------------------
# flow.mk: corr_slice flow from synthesis to GDS and sign-off
# ----------------------------------------------------------------------------

SLICE_DIR     ?= build/corr_slice
SLICE_THREADS ?= 8
SLICE_FLOW    := flow/slice
SLICE_SDC     := flow/corr_slice.sdc
SLICE_RTL     := $(wildcard rtl/common/*.v rtl/slice/*.v)

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------

# The platform's list comes back with DFFHQx4 added, which has no scan twin,
# so flops map to DFFHQN. Make's command line is the only place that wins
# over the platform's own assignment.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SLICE_ORFS     := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(SLICE_FLOW)/config.mk \
                  WORK_HOME=$(SLICE_DIR)/orfs \
                  NUM_CORES=$(SLICE_THREADS) \
                  DONT_USE_CELLS='$(SLICE_DONT_USE)'
SLICE_RESULTS  := $(SLICE_DIR)/orfs/results/asap7/corr_slice/base

$(SLICE_DIR)/1_synth.odb: $(SLICE_RTL) $(SLICE_FLOW)/config.mk
	@mkdir -p $(SLICE_DIR)
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_DIR)/1_synth.v
	cp $(SLICE_DIR)/orfs/reports/asap7/corr_slice/base/synth_stat.txt $(SLICE_DIR)/1_synth_stat.txt
	cp $(SLICE_RESULTS)/1_synth.odb $@

# ----------------------------------------------------------------------------
# Own stages
# ----------------------------------------------------------------------------

# Each stage reads the previous database and writes its own, so a change to
# a stage's script reruns the flow from that stage on. Its threads stay on
# the cores in SLICE_CPUS.
SLICE_CPUS     ?= 0-7
SLICE_OPENROAD := taskset -c $(SLICE_CPUS) openroad -exit -no_init -threads $(SLICE_THREADS)

# slice_stage: output, input, script, other inputs
define slice_stage
$(SLICE_DIR)/$(strip $(1)).odb: $(SLICE_DIR)/$(strip $(2)).odb $(SLICE_FLOW)/$(strip $(3)).tcl $(4)
	@mkdir -p $(SLICE_DIR)/logs
	SLICE_FLOW=$(SLICE_FLOW) SLICE_SDC=$(SLICE_SDC) SLICE_DIR=$(SLICE_DIR) \
	SLICE_IN=$$< SLICE_OUT=$$@ \
	$(SLICE_OPENROAD) -log $(SLICE_DIR)/logs/$(strip $(1)).log $(SLICE_FLOW)/$(strip $(3)).tcl
endef

SLICE_TIMING := $(SLICE_FLOW)/load.tcl $(SLICE_SDC)

# Stage             output            input             script        other inputs
$(eval $(call slice_stage,2_1_floorplan,   1_synth,          floorplan))
$(eval $(call slice_stage,2_2_scan,        2_1_floorplan,    scan))
$(eval $(call slice_stage,2_3_macros,      2_2_scan,         macros))
$(eval $(call slice_stage,2_4_pins,        2_3_macros,       pins))
$(eval $(call slice_stage,2_5_taps,        2_4_pins,         taps))
$(eval $(call slice_stage,2_6_pdn,         2_5_taps,         pdn))
$(eval $(call slice_stage,3_1_global_place,2_6_pdn,          global_place, $(SLICE_TIMING)))
$(eval $(call slice_stage,3_2_repair,      3_1_global_place, repair,       $(SLICE_TIMING)))
$(eval $(call slice_stage,3_3_detail_place,3_2_repair,       detail_place, $(SLICE_TIMING)))
$(eval $(call slice_stage,4_1_cts,         3_3_detail_place, cts,          $(SLICE_TIMING)))
$(eval $(call slice_stage,5_1_grt,         4_1_cts,          global_route, $(SLICE_TIMING)))
$(eval $(call slice_stage,5_2_route,       5_1_grt,          detail_route))
$(eval $(call slice_stage,6_final,         5_2_route,        final))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout reads the final DEF with the platform's layer map and LEFs, and
# merges the cells' layouts as instances. The SRAM has no layout, so its
# cell stays an empty black box. The LEF paths in the technology file count
# from the DEF's real folder, behind the build link, and a LEF not found
# there costs the GDS its vias with only a warning.
SLICE_PLATFORM  := $(FLOW_HOME)/platforms/asap7
SLICE_LYT       := $(SLICE_DIR)/klayout.lyt
SLICE_LEFS      := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,L R SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(SLICE_PLATFORM)/lef/fakeram7_64x256.lef
SLICE_CELL_GDS  := $(foreach vt,L R SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_FINAL     := $(SLICE_DIR)/6_final.odb

$(SLICE_LYT): $(SLICE_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(SLICE_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_DIR)

$(SLICE_DIR)/6_final.gds: $(SLICE_FINAL) $(SLICE_LYT)
	GDS_ALLOW_EMPTY='fakeram7_64x256' \
	klayout -zz \
	  -rd design_name=corr_slice \
	  -rd in_def=$$(realpath $(SLICE_DIR)/6_final.def) \
	  -rd in_files="$(SLICE_CELL_GDS)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(SLICE_LYT) \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_DIR)/logs/6_gds.log 2>&1 || \
	  { tail -20 $(SLICE_DIR)/logs/6_gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The abstract and netlist, each corner's model and parasitics and each
# mode's constraints, one openroad session each. SLICE_VIEW_SET is what the
# top's flow reads, SLICE_HANDOFF the whole set.
SLICE_VIEWS     := $(SLICE_DIR)/views
SLICE_CORNERS   := slow typical fast
SLICE_MODES     := func shift
SLICE_VIEW_SET  := $(SLICE_VIEWS)/corr_slice.lef $(SLICE_VIEWS)/corr_slice.v \
                   $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/corr_slice_$(corner).lib)
SLICE_HANDOFF   := $(SLICE_VIEW_SET) $(SLICE_VIEWS)/corr_slice.gds \
                   $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/corr_slice_$(corner).spef) \
                   $(foreach mode,$(SLICE_MODES),$(SLICE_VIEWS)/corr_slice_$(mode).sdc) \
                   $(SLICE_VIEWS)/corr_slice_notes.txt
SLICE_VIEW_ENV  := SLICE_IN=$(SLICE_FINAL) SLICE_VIEWS=$(SLICE_VIEWS) SLICE_SDC=$(SLICE_SDC)

$(SLICE_VIEWS)/corr_slice.lef $(SLICE_VIEWS)/corr_slice.v &: $(SLICE_FINAL) $(SLICE_FLOW)/views.tcl
	@mkdir -p $(SLICE_VIEWS)/logs
	$(SLICE_VIEW_ENV) SLICE_VIEW=lef \
	$(SLICE_OPENROAD) -log $(SLICE_VIEWS)/logs/lef.log $(SLICE_FLOW)/views.tcl

$(SLICE_VIEWS)/corr_slice_%.lib $(SLICE_VIEWS)/corr_slice_%.spef: $(SLICE_FINAL) $(SLICE_FLOW)/views.tcl $(SLICE_SDC)
	@mkdir -p $(SLICE_VIEWS)/logs
	$(SLICE_VIEW_ENV) SLICE_VIEW=$* \
	$(SLICE_OPENROAD) -log $(SLICE_VIEWS)/logs/$*.log $(SLICE_FLOW)/views.tcl

# Each mode's constraints as sign-off reads them, resolved on the routed
# slice with its parasitics (one extraction serves every corner)
SLICE_MODE_SPEF := $(SLICE_VIEWS)/corr_slice_slow.spef

$(SLICE_VIEWS)/corr_slice_%.sdc: $(SLICE_FINAL) $(SLICE_FLOW)/views.tcl $(SLICE_SDC) $(SLICE_MODE_SPEF)
	@mkdir -p $(SLICE_VIEWS)/logs
	$(SLICE_VIEW_ENV) SLICE_VIEW=$* SLICE_MODE_SPEF=$(SLICE_MODE_SPEF) \
	$(SLICE_OPENROAD) -log $(SLICE_VIEWS)/logs/$*.log $(SLICE_FLOW)/views.tcl

$(SLICE_VIEWS)/corr_slice.gds: $(SLICE_DIR)/6_final.gds
	@mkdir -p $(SLICE_VIEWS)
	cp $< $@

$(SLICE_VIEWS)/corr_slice_notes.txt: $(filter-out %_notes.txt,$(SLICE_HANDOFF)) scripts/view_notes.py
	$(PYTHON) scripts/view_notes.py \
	  --design   corr_slice \
	  --views    $(SLICE_VIEWS) \
	  --database $(SLICE_FINAL) \
	  --sdc      $(SLICE_SDC) \
	  --corners  $(SLICE_CORNERS) \
	  --modes    $(SLICE_MODES) \
	  --output   tap_valid \
	  --out      $@

# ----------------------------------------------------------------------------
# Reports and picture
# ----------------------------------------------------------------------------

SLICE_PLACED := $(SLICE_DIR)/3_3_detail_place.odb

$(SLICE_DIR)/reports/3_place.rpt: $(SLICE_PLACED) $(SLICE_FLOW)/report_place.tcl
	@mkdir -p $(SLICE_DIR)/reports
	SLICE_FLOW=$(SLICE_FLOW) SLICE_SDC=$(SLICE_SDC) SLICE_IN=$< SLICE_REPORT=$@ \
	$(SLICE_OPENROAD) -log $(SLICE_DIR)/logs/3_place_report.log $(SLICE_FLOW)/report_place.tcl

# save_image needs Qt, which runs here without a display
$(SLICE_DIR)/corr_slice.png: $(SLICE_PLACED) $(SLICE_FLOW)/image.tcl
	SLICE_IN=$< SLICE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	$(SLICE_OPENROAD) -log $(SLICE_DIR)/logs/image.log $(SLICE_FLOW)/image.tcl

$(SLICE_DIR)/corr_slice_routed.png: $(SLICE_FINAL) flow/image_route.tcl
	IMAGE_IN=$< IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	$(SLICE_OPENROAD) -log $(SLICE_DIR)/logs/image_route.log flow/image_route.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each check runs even when an earlier one fails, so one run lists every miss
SLICE_PYTHON := openroad -python -no_init -exit

.PHONY: slice-check
slice-check: $(SLICE_PLACED)
	@status=0; \
	SLICE_FLOW=$(SLICE_FLOW) SLICE_SDC=$(SLICE_SDC) SLICE_IN=$(SLICE_PLACED) \
	  $(SLICE_OPENROAD) scripts/check_slice_flow.tcl || status=1; \
	$(SLICE_PYTHON) scripts/check_slice_floorplan.py $(SLICE_DIR)/2_6_pdn.odb $(SLICE_PLACED) || status=1; \
	$(SLICE_PYTHON) scripts/slvt_share.py $(SLICE_PLACED) || status=1; \
	if [ $$status -eq 0 ]; then echo "slice-check: PASS"; else echo "slice-check: FAIL"; fi; \
	exit $$status

# CI: the whole slice flow from an empty folder, then the checks
.PHONY: slice-ci
slice-ci:
	rm -rf $(SLICE_DIR)/ci
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) SLICE_DIR=$(SLICE_DIR)/ci slice-check

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-gds
.PHONY: slice-views slice-signoff slice-clean

slice-synth: $(SLICE_DIR)/1_synth.odb

slice-floorplan: $(SLICE_DIR)/2_6_pdn.odb

slice-place: $(SLICE_DIR)/reports/3_place.rpt $(SLICE_DIR)/corr_slice.png
	@cat $(SLICE_DIR)/reports/3_place.rpt | sed -n '1,/^Startpoint/p' | sed '$$d'
	@$(SLICE_PYTHON) scripts/slvt_share.py $(SLICE_PLACED)

slice-cts: $(SLICE_DIR)/4_1_cts.odb

slice-route: $(SLICE_FINAL) $(SLICE_DIR)/corr_slice_routed.png

slice-gds: $(SLICE_DIR)/6_final.gds

slice-views: $(SLICE_HANDOFF)

# Every check of the routed slice; the verdict is the last line printed
slice-signoff: $(SLICE_DIR)/6_final.gds $(SLICE_DIR)/1_synth.odb $(SLICE_VIEW_SET)
	signoff run signoff/corr_slice.toml -j $(SLICE_THREADS) --out build/signoff_slice

slice-clean:
	rm -rf $(SLICE_DIR)
