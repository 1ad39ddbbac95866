#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

# HELD WORDS
# The words that cross between the clocks beside the request and the
# acknowledge. They must have no reset, so that neither side's reset can
# change them while the other side samples them.
HELD = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_data",
        "u_regs.read_data"]
PLAIN = {"$dff", "$dffe"}

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
LIBERTY = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"] + [
    KIT / f"sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib"
    for size in ("1024x64", "1024x32", "256x32")]


def run(script):
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"held words: the RTL read failed\n{(result.stdout + result.stderr)[-2000:]}")


def read_design(files, top, folder):
    # The kit cells and macros that the RTL places stand in as black boxes,
    # written from their Liberty views.
    stubs = f"{folder}/cells.v"
    run(" ".join(f"read_liberty -lib {lib};" for lib in LIBERTY) + f" write_verilog -blackboxes {stubs}")
    out = f"{folder}/design.json"
    run(f"read_slang --top {top} --single-unit --ignore-assertions --ignore-timing {' '.join(files)} {stubs}; "
        f"hierarchy -top {top}; proc; flatten; opt_clean; write_json {out}")
    return json.loads(Path(out).read_text())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", default="rtl/files.f")
    parser.add_argument("--top", default="fwt")
    args = parser.parse_args()

    files = [line.split("//")[0].strip() for line in Path(args.files).read_text().splitlines()]
    files = [name for name in files if name and not name.startswith("+")]
    with tempfile.TemporaryDirectory() as folder:
        design = read_design(files, args.top, folder)
    module = design["modules"][args.top]

    bits = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            bits.setdefault(bit, set()).add(name)

    failures = []
    for word in HELD:
        drivers = {}
        for cell in module["cells"].values():
            for bit in cell["connections"].get("Q", []):
                if word in bits.get(bit, ()):
                    drivers[bit] = cell["type"]
        width = max((len(net["bits"]) for name, net in module["netnames"].items() if name == word), default=0)
        if width == 0 or len(drivers) != width:
            failures.append(f"{word}: {len(drivers)} of {width} bits found as register outputs")
            continue
        kinds = sorted(set(drivers.values()))
        reset = [kind for kind in kinds if kind not in PLAIN]
        print(f"{word:<28} {width:>3} bits  {', '.join(kinds)}")
        if reset:
            failures.append(f"{word}: held by {', '.join(reset)}, which has a reset or set")

    for failure in failures:
        print("FAIL", failure)
    print("held words: FAIL" if failures else "held words: PASS, no reset on any held word")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
