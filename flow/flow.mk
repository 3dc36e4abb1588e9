# ----------------------------------------------------------------------------
# flow.mk: corr_slice flow from synthesis to detailed placement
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
# a stage's script reruns the flow from that stage on.
SLICE_OPENROAD := openroad -exit -no_init -threads $(SLICE_THREADS)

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

.PHONY: slice-synth slice-floorplan slice-place slice-clean

slice-synth: $(SLICE_DIR)/1_synth.odb

slice-floorplan: $(SLICE_DIR)/2_6_pdn.odb

slice-place: $(SLICE_DIR)/reports/3_place.rpt $(SLICE_DIR)/corr_slice.png
	@cat $(SLICE_DIR)/reports/3_place.rpt | sed -n '1,/^Startpoint/p' | sed '$$d'
	@$(SLICE_PYTHON) scripts/slvt_share.py $(SLICE_PLACED)

slice-clean:
	rm -rf $(SLICE_DIR)
