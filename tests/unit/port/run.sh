#!/bin/sh
# Lints the packet port and runs its unit testbench at several clock phases
set -e
cd "$(dirname "$0")/../../.."
build=${BUILD_DIR:-build/port/unit}
mkdir -p "$build"

python3 tests/unit/port/gen_cases.py

${VERILATOR:-verilator} --lint-only -Wall tests/unit/port/lint.vlt \
  rtl/trk_pkg.sv rtl/trk_sync.sv rtl/trk_clock_gate.sv tests/unit/models/sky130_fd_sc_hd__sdlclkp_4.sv rtl/trk_port_*.sv rtl/trk_port.sv --top-module trk_port

${VERILATOR:-verilator} --binary --timing --timescale 1ps/1ps --assert --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style --top-module tb -Mdir "$build/obj" -o tb_port \
  -f tests/unit/port/files.f >"$build/build.log" 2>&1

# seed and phase of clk_sys against clk_dsp in ps; every flop starts random
status=0
for run in "1 0" "2 3100" "3 7700" "4 13300" "5 18900"; do
  set -- $run
  if ! "$build/obj/tb_port" +seed="$1" +phase="$2" +verilator+rand+reset+2 +verilator+seed+"$1" \
      >"$build/seed$1.log" 2>&1; then
    status=1
  fi
  grep -E "^FAIL" "$build/seed$1.log" | head -10 || true
  grep -E "passed," "$build/seed$1.log" || echo "seed $1: no result, see $build/seed$1.log"
done

# one closing line over all runs
cat "$build"/seed*.log | awk '/ passed, .* failed$/ { p += $(NF - 3); f += $(NF - 1) }
  END { printf "port: %d passed, %d failed\n", p, f }'
exit $status
