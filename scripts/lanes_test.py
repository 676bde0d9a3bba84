#!/usr/bin/env python3
import sys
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


def main():
    failed = 0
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
