#!/usr/bin/env python3
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lanes  # noqa: E402

GOOD = """PASS  20.11 s  +test=workload  FIGURE pixels_per_kcycle 23177
PASS   3.02 s  +test=widths +seed=1  
140.00 s in all, 0 failed
"""

CASES = [
    ("both runs pass", GOOD, 2, True),
    ("a failed run", GOOD.replace("PASS   3.02", "FAIL   3.02"), 2, False),
    ("a run missing", GOOD, 3, False),
    ("no workload figure", GOOD.replace("FIGURE pixels_per_kcycle 23177", ""), 2, False),
    ("a line not understood", GOOD + "Segmentation fault\n", 2, False),
    ("empty output", "", 2, False),
]


def verdict(text, expected):
    runs, rate, problems = lanes.parse_runs(text, expected)
    return not problems and all(v == "PASS" for _, v in runs) and rate is not None


# A planted fault counts as shown only by a failed run whose log holds a
# mismatch at the ports: (name, verdicts, log texts, runs expected to count)
MISMATCH = "MISMATCH at 231.324 ns, clk cycle 261, ring cycle 46: layer 1 result beat 1: expected ...\nBENCH FAIL\n"
ASSERTION = "%Error: dwc_slice.sv:322: Assertion failed in dwc_tb.dut.u_slice0.g_narrow.second_cycle_free\n"
FAULT_CASES = [
    ("a run fails on a mismatch", ["PASS", "FAIL"], ["BENCH PASS\n", MISMATCH], 1),
    ("every run passes", ["PASS", "PASS"], ["BENCH PASS\n", "BENCH PASS\n"], 0),
    ("a run fails on an assertion only", ["FAIL", "PASS"], [ASSERTION, "BENCH PASS\n"], 0),
    ("a failed run without its log", ["FAIL"], [None], 0),
]


def main():
    failed = 0
    for name, verdicts, logs, expected in FAULT_CASES:
        with tempfile.TemporaryDirectory() as folder:
            for number, text in enumerate(logs):
                if text is not None:
                    (Path(folder) / f"run{number:02d}.log").write_text(text)
            runs = [(f"+test=case{number}", v) for number, v in enumerate(verdicts)]
            seen = len(lanes.caught_runs(runs, Path(folder)))
        ok = seen == expected
        failed += not ok
        print(f"{'ok  ' if ok else 'MISS'} fault, {name}: {seen} run(s) count")

    for name, text, expected, passes in CASES:
        seen = verdict(text, expected)
        ok = seen == passes
        failed += not ok
        print(f"{'ok  ' if ok else 'MISS'} {name}: {'pass' if seen else 'fail'}")

    # The rate goal at 6 lanes is 22,800 pixels per 1000 cycles
    for rate, passes in [(22800, True), (22799, False)]:
        ok = (rate >= lanes.rate_goal(6)) == passes
        failed += not ok
        print(f"{'ok  ' if ok else 'MISS'} rate {rate} at 6 lanes: {'pass' if rate >= lanes.rate_goal(6) else 'fail'}")
    print(f"{failed} missed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
