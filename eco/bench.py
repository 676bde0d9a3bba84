#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Runs of the release 1.2 cases
NEW_ENTRIES = [
    "+test=tlast +seed=1",
    "+test=tlast_next +seed=1 +ring_phase_ns=2.13",
    "+test=tlast_clear +seed=1 +ring_phase_ns=1.91 +meet_min=2",
]
PROBE = "eco/dwc_tb_meet.sv"

RUN_LINE = re.compile(r"^(PASS|FAIL) +[0-9.]+ s  (\+test=.*?)  (.*)$")
TOTAL_LINE = re.compile(r"^[0-9.]+ s in all, [0-9]+ failed$")

# The register bank's FRAME_ERR update, and the same with the clear ahead of
# the set, for the probe's own test
SET_FIRST = """      if (frame_error) begin
        frame_err <= 1'b1;
      end else if (write_done && req_register == REG_STATUS && req_data[2]) begin
        frame_err <= 1'b0;
      end
"""
CLEAR_FIRST = """      if (write_done && req_register == REG_STATUS && req_data[2]) begin
        frame_err <= 1'b0;
      end else if (frame_error) begin
        frame_err <= 1'b1;
      end
"""


def relocate(path, rtl, tb):
    if path.startswith("rtl/"):
        return str(rtl / path[len("rtl/"):])
    if path.startswith("tb/"):
        return str(tb / path[len("tb/"):])
    return path


def write_design(rtl, tb, out, entries):
    design = json.loads((ROOT / "designs/dwc_top.json").read_text())
    bench = design["bench"]
    design["files"] = [relocate(f, rtl, tb) for f in design["files"]]
    bench["files"] = [relocate(f, rtl, tb) for f in bench["files"]] + [PROBE]
    bench["plusargs"] = entries
    out.mkdir(parents=True, exist_ok=True)
    path = out / "dwc_top.json"
    path.write_text(json.dumps(design, indent=2) + "\n")
    return path


def run(design_path, out):
    command = [sys.executable, str(ROOT / "tb/run.py"), "--design", str(design_path), "--out", str(out)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "runs.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


def parse(text, entries):
    verdicts = {}
    problems = []
    for line in text.splitlines():
        match = RUN_LINE.match(line)
        if match:
            verdicts[match.group(2).strip()] = match.group(1)
        elif line.strip() and not TOTAL_LINE.match(line):
            problems.append(f"line not understood: {line}")
    for entry in entries:
        if entry not in verdicts:
            problems.append(f"no verdict for {entry}")
    return verdicts, problems


def first_failure(log, pattern=r"read of register 2:|FRAME_ERR"):
    """First MISMATCH line of a run log that matches pattern. A failure for any
    other reason, such as a crash or the watchdog, does not count."""
    if not log.exists():
        return None
    for line in log.read_text().splitlines():
        if line.startswith("MISMATCH ") and re.search(pattern, line):
            return line
    return None


def clear_first(rtl, out):
    copy = out / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(rtl, copy)
    bank = copy / "dwc_reg_bank.sv"
    text = bank.read_text()
    if text.count(SET_FIRST) != 1:
        sys.exit(f"FAIL input: {bank} has no single FRAME_ERR update to swap")
    bank.write_text(text.replace(SET_FIRST, CLEAR_FIRST))
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="RTL folder of the design")
    parser.add_argument("--tb", required=True, help="folder of the bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", choices=("new", "clear"), default="new",
                        help="the release 1.2 runs, or the STATUS sweep alone")
    parser.add_argument("--expect-fail", metavar="REGEX",
                        help="every run must fail, on a MISMATCH line that matches")
    parser.add_argument("--clear-first", action="store_true",
                        help="run on a copy of the RTL whose register bank clears FRAME_ERR ahead of setting it")
    args = parser.parse_args()

    rtl = Path(args.rtl).resolve()
    tb = Path(args.tb).resolve()
    out = Path(args.out).resolve()
    for folder in (rtl, tb):
        if not folder.is_dir():
            sys.exit(f"FAIL input: {folder} is missing")
    out.mkdir(parents=True, exist_ok=True)
    if args.clear_first:
        rtl = clear_first(rtl, out)

    entries = NEW_ENTRIES
    if args.runs == "clear":
        entries = [e for e in NEW_ENTRIES if e.startswith("+test=tlast_clear ")]
    design_path = write_design(rtl, tb, out, entries)
    status, text = run(design_path, out)
    print(text, end="")
    verdicts, problems = parse(text, entries)

    if args.expect_fail is None:
        if status != 0 or problems or any(verdicts.get(e) != "PASS" for e in entries):
            problems.append(f"bench exited with {status}")
        for problem in problems:
            print(f"problem: {problem}")
        print(f"bench with the probe {'FAIL' if problems else 'PASS'}: {len(entries)} runs")
        sys.exit(1 if problems else 0)

    if status == 0:
        problems.append("bench exited with 0")
    for number, entry in enumerate(entries):
        line = first_failure(out / f"run{number:02d}.log", args.expect_fail)
        if verdicts.get(entry) != "FAIL":
            problems.append(f"{entry} did not fail")
        elif line is None:
            problems.append(f"{entry} failed, but on no check that matches {args.expect_fail}")
        else:
            print(f"fails as expected: {entry}: {line}")
    for problem in problems:
        print(f"problem: {problem}")
    print(f"expected failures {'FAIL' if problems else 'PASS'}: {len(entries)} runs")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
