# Packet port unit testbench: make run, make lint, make cases, make fault
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/port/unit

VERILATOR ?= verilator
export VERILATOR

.PHONY: run lint cases fault

run:
	BUILD_DIR=$(BUILD) sh run.sh

lint:
	cd $(ROOT) && $(VERILATOR) --lint-only -Wall tests/unit/port/lint.vlt \
	  rtl/trk_pkg.sv rtl/trk_sync.sv rtl/trk_clock_gate.sv tests/unit/models/sky130_fd_sc_hd__sdlclkp_4.sv rtl/trk_port_*.sv rtl/trk_port.sv --top-module trk_port

cases:
	python3 gen_cases.py

# the testbench must fail when a case expects an error packet to be applied
fault:
	BUILD_DIR=$(BUILD) sh run.sh > /dev/null || true
	python3 gen_cases.py --corrupt --output $(BUILD)/corrupt.hex
	cd $(ROOT) && if $(BUILD)/obj/tb_port +cases=$(BUILD)/corrupt.hex +seed=1 > $(BUILD)/fault.log 2>&1; then \
	  echo "corrupted case passed"; exit 1; fi
	grep -m 2 FAIL $(BUILD)/fault.log
