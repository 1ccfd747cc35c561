#!/usr/bin/env python3
"""Build and run the capture and rotator unit testbenches in Verilator."""
import argparse
import filecmp
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
CASES = ROOT / "tests" / "cases" / "frontend"

SRAM_MODEL = "sky130_sram_2kbyte_1rw1r_32x512_8"
INVERTER_GUARD = "SKY130_FD_SC_HD__INV_16_FUNCTIONAL_V"

RTL = {
    "rotator": ["trk_pkg.sv", "trk_sram_driver.sv", "trk_sram.sv", "trk_clock_gate.sv", "trk_phasor_rom.sv",
                "trk_rotator_cmul.sv", "trk_rotator_lane.sv", "trk_rotator.sv"],
    "capture": ["trk_pkg.sv", "trk_sram_driver.sv", "trk_sram.sv", "trk_capture.sv"],
}

# behavioural model of the clock gate cell, for the benches whose unit has gates
GATE_MODELS = {
    "rotator": [HERE.parent / "models" / "sky130_fd_sc_hd__sdlclkp_4.sv"],
    "capture": [],
}


def kit_models(work):
    """Run-time copies of the kit's SRAM and inverter models, with the SRAM's messages off."""
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A") / "libs.ref"
    models = work / "models"
    models.mkdir(parents=True, exist_ok=True)

    # the SRAM model sets no time unit, and its delays assume nanoseconds
    sram = (pdk / "sky130_sram_macros" / "verilog" / f"{SRAM_MODEL}.v").read_text()
    sram = re.sub(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", sram)
    sram_copy = models / f"{SRAM_MODEL}.v"
    sram_copy.write_text("`timescale 1ns / 1ps\n" + sram)

    cells = (pdk / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v").read_text()
    start = cells.index(f"`ifndef {INVERTER_GUARD}")
    end = cells.index("`endif", cells.index("endmodule", start)) + len("`endif")
    inverter_copy = models / "sky130_fd_sc_hd__inv_16.v"
    inverter_copy.write_text(cells[start:end] + "\n")
    return [sram_copy, inverter_copy]


def cases_current(work):
    """The committed rotator cases must match what the reference model gives now."""
    fresh = work / "rotator_cases.hex"
    subprocess.run([sys.executable, str(CASES / "gen_rotator_cases.py"), "--output", str(fresh)], check=True,
                   stdout=subprocess.DEVNULL)
    return filecmp.cmp(fresh, CASES / "rotator_cases.hex", shallow=False)


def build(bench, work, models):
    folder = work / bench
    sources = [str(ROOT / "rtl" / name) for name in RTL[bench]] + [str(path) for path in models]
    sources += [str(path) for path in GATE_MODELS[bench]]
    sources.append(str(HERE / f"tb_{bench}.sv"))
    command = [*os.environ.get("VERILATOR", "verilator").split(), "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", f"tb_{bench}", "--Mdir", str(folder), "-o", f"tb_{bench}",
               *sources]
    log = work / f"{bench}_build.log"
    with log.open("w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"{bench}: build failed, see {log}")
        return None
    return folder / f"tb_{bench}"


def run(bench, binary, work, arguments):
    log = work / f"{bench}.log"
    with log.open("w") as out:
        result = subprocess.run([str(binary), "+verilator+error+limit+100", *arguments], stdout=out, stderr=subprocess.STDOUT, cwd=work)
    text = log.read_text()
    passed = result.returncode == 0 and "1 passed, 0 failed" in text
    for line in text.splitlines():
        if line.startswith(f"{bench}:") or "Error" in line or "error" in line:
            print(line)
    print(f"{bench}: {'passed' if passed else 'FAILED'} ({log})")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("benches", nargs="*", help="rotator, capture, or both when none is named")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "unit_frontend")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=Path, default=CASES / "rotator_cases.hex")
    arguments = parser.parse_args()

    benches = arguments.benches or ["rotator", "capture"]
    unknown = set(benches) - {"rotator", "capture"}
    if unknown:
        parser.error(f"no bench named {', '.join(sorted(unknown))}")
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    models = kit_models(work)
    results = []

    if "rotator" in benches:
        current = cases_current(work)
        if not current:
            print("rotator: the committed cases differ from the reference model; rerun gen_rotator_cases.py")
        binary = build("rotator", work, models)
        results.append(current and binary is not None
                       and run("rotator", binary, work, [f"+cases={arguments.cases.resolve()}"]))

    if "capture" in benches:
        binary = build("capture", work, models)
        results.append(binary is not None and run("capture", binary, work, [f"+seed={arguments.seed}"]))

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
