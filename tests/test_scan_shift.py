import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "scan")
BUILD = os.path.join(ROOT, os.environ.get("BUILD", "build"))


def run_check(case, *options):
    command = [sys.executable, "scripts/scan_shift.py", os.path.join(CASES, f"{case}.v"), "--top", "scan_demo",
               "--work", os.path.join(BUILD, "scan", "tests", case), "--cells", os.path.join(BUILD, "scan", "cells"),
               "--model", "tb/models/ICGx2_ASAP7_75t_L.sv", *options]
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(run.stdout, run.stderr)
    return run


def test_good_netlist_passes():
    run = run_check("good")
    assert run.returncode == 0
    rows = [line.split() for line in run.stdout.splitlines() if line.startswith("scan_in[")]
    assert rows == [
        ["scan_in[0]", "scan_out[0]", "clk", "3", "4", "same", "-"],
        ["scan_in[1]", "scan_out[1]", "clk", "2", "4", "same", "-"],
        ["scan_in[2]", "scan_out[2]", "ring_clk", "4", "4", "same", "-"],
    ]
    assert "2 flops without scan" in run.stdout
    assert "SCAN PASS: 207 bits compared over 72 cycles" in run.stdout


@pytest.mark.parametrize("case, options, messages", [
    ("broken_link", [], [
        "FAIL chains: SI of gated.g1$_DFF_P_ is fed by u_logic/Y, not by a scan output",
        "FAIL chains: chain from scan_in[1] stops after 1 flops at QN of gated.g0$_DFF_P_",
        "FAIL chains: 1 scan flops are on no chain (gated.g1$_DFF_P_)",
    ]),
    ("mixed_clock", [], ["FAIL chains: chain from scan_in[2] mixes clocks clk, ring_clk"]),
    ("good", ["--max-length", "3"], ["FAIL chains: chain from scan_in[2] has 4 flops, over 3"]),
    ("gate_closed", [], [
        "MISMATCH cycle 2 scan_out[1] (scan_in[1] to scan_out[1]): got x, expected 0",
        "FAIL scan: simulation FAIL: 70 of 207 bits wrong, 70 of them unknown",
    ]),
])
def test_bad_netlist_fails(case, options, messages):
    run = run_check(case, *options)
    assert run.returncode == 1
    for message in messages:
        assert message in run.stdout
    assert "PASS scan shift" not in run.stdout
