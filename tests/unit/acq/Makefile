# Correlator unit testbench
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/acq
CASES := $(ROOT)/tests/cases/acq
KIT := $(PDK_ROOT)/sky130A/libs.ref
MODELS := $(BUILD)/models

VERILATOR ?= verilator

UNIT := trk_acq_lane trk_acq_magnitude trk_acq_peak trk_acq_detect trk_acq_search trk_acq_report trk_acq
UNIT_RTL := $(ROOT)/rtl/trk_pkg.sv $(ROOT)/rtl/trk_clock_gate.sv $(ROOT)/tests/unit/models/sky130_fd_sc_hd__sdlclkp_4.sv \
            $(foreach m,$(UNIT),$(ROOT)/rtl/$(m).sv)
RTL := $(UNIT_RTL) $(ROOT)/rtl/trk_sram_driver.sv $(ROOT)/rtl/trk_sram.sv
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
KIT_MODELS := $(foreach m,$(SRAMS),$(MODELS)/$(m).v) $(MODELS)/sky130_fd_sc_hd__inv_16.v

.PHONY: run fault lint cases cases-check

run: $(BUILD)/obj/Vtb
	$(BUILD)/obj/Vtb +cases=$(CASES) > $(BUILD)/run.log 2>&1; status=$$?; grep -E "^(ERROR|PASS|\[)|cycles," $(BUILD)/run.log; \
	  if grep -q WARNING $(BUILD)/run.log; then echo "memory warning in $(BUILD)/run.log"; exit 1; fi; exit $$status

# the testbench must fail on a case with one wrong product bit
fault: $(BUILD)/obj/Vtb
	python3 $(CASES)/generate.py --corrupt --out $(BUILD)/corrupt > /dev/null
	if $(BUILD)/obj/Vtb +cases=$(BUILD)/corrupt > $(BUILD)/fault.log 2>&1; then \
	  echo "corrupted case passed"; exit 1; fi
	grep -m 1 ERROR $(BUILD)/fault.log

# the package's constants serve every unit, so those this one leaves unused are not warned about
lint:
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module trk_acq $(UNIT_RTL)

cases:
	python3 $(CASES)/generate.py --out $(CASES)

# the kept cases must still agree with the reference model
cases-check:
	python3 $(CASES)/generate.py --out $(BUILD)/cases > /dev/null
	for f in $(CASES)/*.hex; do cmp $$f $(BUILD)/cases/$$(basename $$f) || exit 1; done

# run-time copies of the kit's models, with the memories quiet
$(MODELS)/sky130_sram_%.v: $(KIT)/sky130_sram_macros/verilog/sky130_sram_%.v
	mkdir -p $(MODELS)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

$(MODELS)/sky130_fd_sc_hd__inv_16.v: $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
	mkdir -p $(MODELS)
	sed -n '/^`ifndef SKY130_FD_SC_HD__INV_16_FUNCTIONAL_V/,/^`endif  \/\/ SKY130_FD_SC_HD__INV_16_FUNCTIONAL_V/p' $< > $@

$(BUILD)/obj/Vtb: $(RTL) tb_acq.sv $(KIT_MODELS)
	$(VERILATOR) --binary --timing --assert --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --timescale 1ns/1ps --top-module tb -Mdir $(BUILD)/obj -o Vtb $(KIT_MODELS) $(RTL) tb_acq.sv > $(BUILD)/build.log 2>&1 \
	  || (tail -30 $(BUILD)/build.log; exit 1)
