# ----------------------------------------------------------------------------
# gate.mk: simulations of the routed netlists
# ----------------------------------------------------------------------------

PYTHON            ?= python3
GATE_DIR          ?= build/gate
GATE_CPUS         ?= 12-14
GATE_THREADS      ?= 3
GATE_RUN          := taskset -c $(GATE_CPUS)
GATE_SLICE_V      := build/corr_slice/views/corr_slice.v
GATE_TOP_V        := build/shannon_corr/6_final.v

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# One set covers the slice alone, the other the top with its slices. A
# missing netlist is left to the script, which then prints its FAIL line.
GATE_SLICE_MODELS := $(GATE_DIR)/slice/models.f
GATE_TOP_MODELS   := $(GATE_DIR)/top/models.f
GATE_MODEL_INPUTS := scripts/gate_models.py sim/fakeram7_64x256.v

$(GATE_SLICE_MODELS): $(wildcard $(GATE_SLICE_V)) $(GATE_MODEL_INPUTS)
	$(GATE_RUN) $(PYTHON) scripts/gate_models.py $(GATE_SLICE_V) --out $(GATE_DIR)/slice

$(GATE_TOP_MODELS): $(wildcard $(GATE_TOP_V) $(GATE_SLICE_V)) $(GATE_MODEL_INPUTS)
	$(GATE_RUN) $(PYTHON) scripts/gate_models.py $(GATE_TOP_V) $(GATE_SLICE_V) --out $(GATE_DIR)/top

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Icarus keeps unknown values, so an X reaching a scan output fails the run.
# GATE_SCAN_SIMULATOR=verilator runs the same harness in two states.
GATE_SCAN_SIMULATOR ?= icarus
GATE_SCAN_INPUTS    := scripts/scan_shift.py scripts/scan_shift.sv

# A copy of the slice netlist with one SI pin moved must fail the check
GATE_MOVED_SI       ?= 100,200

# ----------------------------------------------------------------------------
# Bank latency and rate
# ----------------------------------------------------------------------------

GATE_TOP_LIST     := $(GATE_DIR)/top/netlist.f
GATE_BENCH        := $(GATE_DIR)/bench
GATE_RATE_RUNS    := workload dil1
GATE_RATE_MIN     := 90

$(GATE_TOP_LIST): $(GATE_TOP_MODELS)
	cat $< > $@
	echo $(abspath $(GATE_TOP_V)) >> $@
	echo $(abspath $(GATE_SLICE_V)) >> $@

# The bench drives the top through its ports only, so it runs on the
# netlist unchanged
$(GATE_BENCH)/obj/bench: $(GATE_TOP_LIST) tb/shannon_corr_tb.sv
	@mkdir -p $(GATE_BENCH)
	$(GATE_RUN) verilator --binary --timing -j $(GATE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module shannon_corr_tb -Mdir $(GATE_BENCH)/obj -o bench \
	  tb/shannon_corr_tb.sv -f $(GATE_TOP_LIST) > $(GATE_BENCH)/build.log 2>&1 || \
	  { tail -20 $(GATE_BENCH)/build.log; echo "RATE NETLIST FAIL"; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: gate-models scan-shift-slice scan-shift-top scan-shift-moved latency-netlist rate-netlist

gate-models: $(GATE_SLICE_MODELS) $(GATE_TOP_MODELS)
	@echo "GATE MODELS PASS"

scan-shift-slice: $(GATE_SLICE_MODELS) $(GATE_SCAN_INPUTS)
	$(GATE_RUN) $(PYTHON) scripts/scan_shift.py slice --models $< --simulator $(GATE_SCAN_SIMULATOR) \
	  --threads $(GATE_THREADS) --build $(GATE_DIR)/scan_slice_$(GATE_SCAN_SIMULATOR)

scan-shift-top: $(GATE_TOP_MODELS) $(GATE_SCAN_INPUTS)
	$(GATE_RUN) $(PYTHON) scripts/scan_shift.py top --models $< --simulator $(GATE_SCAN_SIMULATOR) \
	  --threads $(GATE_THREADS) --build $(GATE_DIR)/scan_top_$(GATE_SCAN_SIMULATOR)

# Passes only when the check fails on the moved pin
scan-shift-moved: $(GATE_SLICE_MODELS) $(GATE_SCAN_INPUTS)
	@if $(GATE_RUN) $(PYTHON) scripts/scan_shift.py slice --models $< --simulator icarus \
	  --move-si $(GATE_MOVED_SI) --build $(GATE_DIR)/scan_slice_moved; then \
	  echo "SCAN SHIFT MOVED FAIL: the check passed a netlist with one SI pin moved"; exit 1; \
	else \
	  echo "SCAN SHIFT MOVED PASS: the check failed on a netlist with one SI pin moved"; \
	fi

latency-netlist: $(GATE_TOP_LIST)
	$(GATE_RUN) $(PYTHON) scripts/bank_latency.py -f $< --build $(GATE_DIR)/latency

# Each run must end in BENCH PASS and print a rate of at least GATE_RATE_MIN
rate-netlist: $(GATE_BENCH)/obj/bench
	@status=0; \
	for run in $(GATE_RATE_RUNS); do \
	  log=$(GATE_BENCH)/$$run.log; \
	  $(GATE_RUN) timeout 3600 $(GATE_BENCH)/obj/bench +test=$$run +period_ns=1.0 > $$log 2>&1 || status=1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  rate=$$(sed -n 's/^FIGURE rate_pct //p' $$log | tail -1); \
	  echo "rate-netlist: $$run: $${verdict:-no verdict}, rate $${rate:-not printed} % of peak, log $$log"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	  awk -v rate="$$rate" -v limit=$(GATE_RATE_MIN) 'BEGIN { exit !(rate != "" && rate + 0 >= limit) }' || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "RATE NETLIST PASS"; else echo "RATE NETLIST FAIL"; fi; \
	exit $$status
