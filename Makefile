PYTHON ?= python3
export TMPDIR ?= /tmp
export PYTHONPATH := $(CURDIR)/model

BUILD := build
STAGE := $(PYTHON) scripts/stage.py
FILES := rtl/top/files.f
TOP := veritate_top
SEEDS := 1 2 3 4

.PHONY: ci docs lint pins crossings-test model-test unit-test top-test synth pack faults \
        release ooc pnr routed-checks full-frame top-long coverage netlist-smoke four-state model

ci: docs lint pins crossings-test model-test unit-test top-test four-state synth pack faults

# CHECKS
docs:
	mkdir -p $(BUILD)
	$(PYTHON) scripts/check_docs.py
	$(PYTHON) rtl/detect/log2_table.py --check
	$(PYTHON) scripts/generate_phasor_table.py --output $(BUILD)/phasor_table.sv
	cmp $(BUILD)/phasor_table.sv rtl/beam/phasor_table.sv

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	    -f sim/primitives/files.f -f $(FILES) --top-module $(TOP)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -DECP5_DSP \
	    -f sim/primitives/files.f -f $(FILES) --top-module $(TOP)

pins:
	$(PYTHON) scripts/check_pins.py --lpf constraints/veritate.lpf --top rtl/top/veritate_top.sv
	$(PYTHON) tests/pins/run.py

crossings-test:
	$(PYTHON) tests/crossings/run.py

model-test:
	$(PYTHON) tests/model/run_tests.py

unit-test:
	$(PYTHON) tests/unit/run.py
	$(PYTHON) tests/models/check_hyperram_device.py

top-test:
	$(PYTHON) tests/top/run.py --ci
	$(PYTHON) tests/top/run.py --dsp --build $(BUILD)/top_dsp normal

# IMPLEMENTATION
synth:
	mkdir -p $(BUILD)/synth
	$(STAGE) --stamp $(BUILD)/synth/stamp --input-list $(FILES) \
	    --inputs flow/synth.tcl flow/io_register_cells.v -- \
	    "TOP=$(TOP) BUILD=$(BUILD)/synth FILES=$(FILES) yosys -q -l $(BUILD)/synth/$(TOP)_synth.log -c flow/synth.tcl"
	$(PYTHON) flow/utilization.py $(BUILD)/synth/$(TOP)_synth_stat.txt

pack: synth
	nextpnr-ecp5 -q --85k --package CABGA381 --speed 8 --json $(BUILD)/synth/$(TOP).json \
	    --lpf constraints/veritate.lpf --pack-only --log $(BUILD)/synth/$(TOP)_pack.log
	$(PYTHON) flow/control_sets.py $(BUILD)/synth/$(TOP).json

faults:
	$(PYTHON) scripts/faults.py run

# RELEASE, OUTSIDE CI
pnr: synth
	for seed in $(SEEDS); do \
	    mkdir -p $(BUILD)/pnr/seed$$seed; \
	    (TOP=$(TOP) JSON=$(BUILD)/synth/$(TOP).json BUILD=$(BUILD)/pnr/seed$$seed SEED=$$seed sh flow/pnr_full.sh) & \
	done; wait
	$(PYTHON) flow/timing_summary.py $(addprefix $(BUILD)/pnr/seed,$(SEEDS))

OOC_UNITS := band_split delay_unit channel_unit adder_tree detect_blend transmit_sequencer \
             usb_bridge registers line_control interlock
OOC_FRONTEND_SEEDS := 1 2 3

ooc:
	mkdir -p $(BUILD)/ooc
	for unit in $(OOC_UNITS); do sh flow/ooc.sh $$unit > $(BUILD)/ooc/$$unit.out 2>&1 & done; \
	FREQ=133 sh flow/ooc.sh cine_store > $(BUILD)/ooc/cine_store.out 2>&1 & \
	sh flow/ooc_hyperram.sh > $(BUILD)/ooc/ooc_hyperram.out 2>&1 & \
	SEEDS="$(OOC_FRONTEND_SEEDS)" sh flow/ooc_frontend.sh > $(BUILD)/ooc/ooc_frontend.out 2>&1 & wait
	$(PYTHON) flow/ooc_summary.py $(addprefix $(BUILD)/ooc/,$(OOC_UNITS) cine_store ooc_hyperram \
	    $(addprefix ooc_frontend/seed,$(OOC_FRONTEND_SEEDS)))

full-frame:
	$(PYTHON) tests/top/run.py --full

top-long:
	$(PYTHON) tests/top/run.py --long

model:
	bash model/murphi/run.sh

four-state:
	$(PYTHON) tests/fourstate/run.py

coverage:
	$(PYTHON) tests/top/coverage.py

netlist-smoke: synth
	$(PYTHON) tests/netlist/run.py

# Pulser skew and crossing bounds, read from the routed design of the committed seed.
routed-checks:
	$(PYTHON) flow/pulser_skew.py $(BUILD)/pnr/seed1/$(TOP)_clock_arrival.json
	$(PYTHON) flow/crossings.py $(BUILD)/pnr/seed1/$(TOP)_crossings.json

release: pnr routed-checks full-frame top-long coverage netlist-smoke four-state
