# Unit tests of the transform engine and the sequencer
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/engine
RTL := $(ROOT)/rtl
CASES := $(ROOT)/tests/cases/engine
PDK_ROOT ?= /opt/pdk
GATE_RTL := $(RTL)/trk_clock_gate.sv $(ROOT)/tests/unit/models/sky130_fd_sc_hd__sdlclkp_4.sv
SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8

VERILATOR ?= verilator
SIM_FLAGS := --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD

FFT_RTL := $(RTL)/trk_pkg.sv $(GATE_RTL) $(RTL)/trk_twiddle_rom.sv $(RTL)/trk_fft_butterfly.sv $(RTL)/trk_fft.sv
SCHED_RTL := $(RTL)/trk_pkg.sv $(GATE_RTL) $(RTL)/trk_sched.sv
MODELS := $(addprefix $(BUILD)/models/,$(addsuffix .v,$(MACROS))) $(BUILD)/models/sky130_fd_sc_hd__inv_16.v

.PHONY: all lint fft sched load cases

all: lint fft sched load

lint:
	$(VERILATOR) --lint-only -Wall lint.vlt $(FFT_RTL) --top-module trk_fft
	$(VERILATOR) --lint-only -Wall lint.vlt $(SCHED_RTL) --top-module trk_sched

cases:
	python3 $(CASES)/gen_fft_cases.py

# The macro models print every access unless VERBOSE is 0, so the simulation
# uses a copy with that one change.
$(BUILD)/models/%.v: $(SRAM_MODELS)/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

$(BUILD)/models/sky130_fd_sc_hd__inv_16.v: $(CELL_MODELS)
	mkdir -p $(@D)
	sed -n '/^`ifndef SKY130_FD_SC_HD__INV_16_FUNCTIONAL_V/,/^`endif.*SKY130_FD_SC_HD__INV_16_FUNCTIONAL_V/p' $< > $@

$(BUILD)/fft/tb_fft: tb_fft.sv $(FFT_RTL) $(RTL)/trk_sram.sv $(RTL)/trk_sram_driver.sv $(MODELS)
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/fft --top-module tb -o tb_fft \
	  $(FFT_RTL) $(RTL)/trk_sram.sv $(RTL)/trk_sram_driver.sv $(MODELS) tb_fft.sv

fft: $(BUILD)/fft/tb_fft
	$< +cases=$(CASES)/fft_jobs.hex

$(BUILD)/sched/tb_sched: tb_sched.sv $(FFT_RTL) $(RTL)/trk_sched.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/sched --top-module tb -o tb_sched \
	  $(FFT_RTL) $(RTL)/trk_sched.sv tb_sched.sv

sched: $(BUILD)/sched/tb_sched
	$<

$(BUILD)/load/tb_load: tb_load.sv $(FFT_RTL) $(RTL)/trk_sched.sv $(RTL)/trk_capture.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/load --top-module tb -o tb_load \
	  $(FFT_RTL) $(RTL)/trk_sched.sv $(RTL)/trk_capture.sv tb_load.sv

# frame length, sync window offset and channel offsets (0 spread, 1 late, 2 alternating)
LOAD_RUNS := 5,0,0 5,0,1 5,0,2 5,100,2 5,287,1 5,287,2 6,200,2 16,50,0

load: $(BUILD)/load/tb_load
	for run in $(LOAD_RUNS); do \
	  set -- $$(echo $$run | tr , ' '); \
	  $< +frame=$$1 +sync_offset=$$2 +offsets=$$3 || exit 1; \
	done
