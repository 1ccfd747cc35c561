# Four-state X check of the control outputs after reset, on the RTL and on the final netlist

XCHECK_BENCH := tests/xcheck/xcheck_monitor.sv tests/xcheck/xcheck_bench.sv
XCHECK_FAULT := tests/cases/xcheck/irq_unknown.sv
XCHECK_CELLS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
XCHECK_MODELS := $(foreach macro,$(SRAM_MACROS),build/xcheck/models/$(macro).v)
XCHECK_OPTIONS := --top xcheck_bench --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --seed 1

# The macro models print every access unless VERBOSE is 0.
build/xcheck/models/%.v: $(KIT)/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

# One run in DIR, which exits 1 on a finding: $(call xcheck_run,DIR,DESIGN_FILES,OPTIONS). The kit's
# cells are a library, so that only the cells that the design uses are built.
xcheck_run = mkdir -p $(1) \
  && printf '%s\n' $(2) $(XCHECK_MODELS) $(foreach cell,$(XCHECK_CELLS),'-v $(cell)') $(XCHECK_BENCH) > $(1)/files.f \
  && poppy sim -f $(1)/files.f $(XCHECK_OPTIONS) $(3) > $(1)/sim.log 2>&1

check-x: $(XCHECK_MODELS)
	$(call xcheck_run,build/xcheck/rtl,$(RTL_FILES)) || (grep -E '^XCHECK|ERROR' build/xcheck/rtl/sim.log | head -30; exit 1)
	grep '^XCHECK' build/xcheck/rtl/sim.log

# The netlist runs with the kit's functional cell models and without timing.
check-x-netlist: $(XCHECK_MODELS) build/final/mouflon_trk.def
	$(call xcheck_run,build/xcheck/netlist,build/final/mouflon_trk.v,-nospecify) \
	  || (grep -E '^XCHECK|ERROR' build/xcheck/netlist/sim.log | head -30; exit 1)
	grep '^XCHECK' build/xcheck/netlist/sim.log

# The same bench with the interrupt register forced unknown must fail, on irq alone.
check-x-bad: $(XCHECK_MODELS)
	@if $(call xcheck_run,build/xcheck/bad,$(RTL_FILES) $(XCHECK_FAULT)); then \
	  echo "the X check passed a design whose irq is unknown"; exit 1; \
	fi
	@found=$$(grep -oE '^XCHECK [a-z_]+ is' build/xcheck/bad/sim.log | cut -d' ' -f2 | sort -u | tr '\n' ' '); \
	if [ "$$found" != "irq " ]; then \
	  echo "the X check found '$$found', not irq alone"; exit 1; \
	fi
	@grep -m 2 '^XCHECK irq' build/xcheck/bad/sim.log; echo "the X check finds the unknown irq, as it should"

.PHONY: check-x check-x-netlist check-x-bad
