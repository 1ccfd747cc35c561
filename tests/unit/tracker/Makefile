# Pilot tracker unit testbench: make run, make fault, make lint, make cases
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/tracker
CASES := $(ROOT)/tests/cases/tracker
KIT := $(PDK_ROOT)/sky130A/libs.ref
MODELS := $(BUILD)/models

VERILATOR ?= verilator

UNIT := trk_pilot_mult trk_pilot_round trk_pilot_atan trk_pilot_scan trk_pilot_buffer trk_pilot_merge \
        trk_pilot_channels trk_pilot_report trk_pilot_datapath trk_pilot
UNIT_RTL := $(ROOT)/rtl/trk_pkg.sv $(ROOT)/rtl/trk_clock_gate.sv $(ROOT)/tests/unit/models/sky130_fd_sc_hd__sdlclkp_4.sv \
            $(foreach m,$(UNIT),$(ROOT)/rtl/$(m).sv)
RTL := $(UNIT_RTL) $(ROOT)/rtl/trk_sram_driver.sv $(ROOT)/rtl/trk_sram.sv
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
KIT_MODELS := $(foreach m,$(SRAMS),$(MODELS)/$(m).v) $(MODELS)/sky130_fd_sc_hd__inv_16.v

.PHONY: run fault lint cases

run: $(BUILD)/obj/Vtb
	$(BUILD)/obj/Vtb +cases=$(CASES) > $(BUILD)/run.log 2>&1; status=$$?; tail -3 $(BUILD)/run.log; \
	  if grep -q WARNING $(BUILD)/run.log; then echo "memory warning in $(BUILD)/run.log"; exit 1; fi; exit $$status

# the testbench must fail on a case with one wrong report bit
fault: $(BUILD)/obj/Vtb
	python3 $(CASES)/generate.py --corrupt --out $(BUILD)/corrupt > /dev/null
	if $(BUILD)/obj/Vtb +cases=$(BUILD)/corrupt > $(BUILD)/fault.log 2>&1; then \
	  echo "corrupted case passed"; exit 1; fi
	grep -m 1 ERROR $(BUILD)/fault.log

lint:
	$(VERILATOR) --lint-only -Wall lint.vlt --top-module trk_pilot $(UNIT_RTL)

cases:
	python3 $(CASES)/generate.py --out $(CASES)

# run-time copies of the kit's models, with the memories quiet
$(MODELS)/sky130_sram_%.v: $(KIT)/sky130_sram_macros/verilog/sky130_sram_%.v
	mkdir -p $(MODELS)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

$(MODELS)/sky130_fd_sc_hd__inv_16.v: $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
	mkdir -p $(MODELS)
	sed -n '/^`ifndef SKY130_FD_SC_HD__INV_16_FUNCTIONAL_V/,/^`endif  \/\/ SKY130_FD_SC_HD__INV_16_FUNCTIONAL_V/p' $< > $@

$(BUILD)/obj/Vtb: $(RTL) tb_pilot.sv $(KIT_MODELS)
	$(VERILATOR) --binary --timing --assert --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --timescale 1ns/1ps --top-module tb -Mdir $(BUILD)/obj -o Vtb $(KIT_MODELS) $(RTL) tb_pilot.sv > $(BUILD)/build.log 2>&1 \
	  || (tail -30 $(BUILD)/build.log; exit 1)
