#!/usr/bin/env python3
"""The floorplan check must fail the bad slice case on each planted fault."""
import subprocess
import sys

CASE = "tests/cases/floorplan_bad_slice.def"
EXPECTED = [
    "FAIL outline: die 150.00 x 94.77 um",
    "FAIL pins: rst_n at (0.10, 60.00) is not on the east edge",
    "FAIL pins: clk is not the northmost pin",
    "FAIL layers: pin scan_in[0] on M7, above M6",
    "FAIL macros: 3 of fakeram_256x64, plan 4",
    "FAIL orientation: ram0 is R0, plan MY",
    "FAIL keep-outs: 1 cells in front of ram0",
    "FAIL chains: chain 0 does not reach scan_out[0]",
    "FAIL chains: 1 chains on clk, plan 12",
    "FAIL layers: supply pins are not all on M6",
    "FAIL utilization:",
]


def main():
    run = subprocess.run([sys.executable, "scripts/check_floorplan.py", "dwc_slice", CASE],
                         capture_output=True, text=True)
    for line in run.stdout.splitlines():
        if line.startswith("FAIL"):
            print(f"  {line}")
    results = [("exit status 1", run.returncode == 1)]
    results += [(line, line in run.stdout) for line in EXPECTED]
    for name, ok in results:
        if not ok:
            print(f"MISSED {name}")
    failed = sum(1 for _, ok in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
