import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bench  # noqa: E402

ECO = Path(__file__).resolve().parent

NETLIST = """module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  DFFHQNx1_ASAP7_75t_L \\u_p.first$_DFF_P_  (
    .QN(_1_),
    .CLK(clk),
    .D(a)
  );
  DFFHQNx1_ASAP7_75t_L \\u_p.flag$_DFF_P_  (
    .QN(_2_),
    .CLK(clk),
    .D(_3_)
  );
  {gate} _10_ (
    .Y(_3_),
    .A(_1_),
    .B(b)
  );
{extra}endmodule
"""

EXTRA_REGISTER = """  DFFHQNx1_ASAP7_75t_L \\u_p.spare$_DFF_P_  (
    .QN(_4_),
    .CLK(clk),
    .D(b)
  );
"""


def run_cone(tmp_path, patched_gate="XNOR2x2_ASAP7_75t_L", extra="", points=("u_p.flag$_DFF_P_:data",)):
    frozen = tmp_path / "frozen.v"
    patched = tmp_path / "patched.v"
    differences = tmp_path / "differences.txt"
    frozen.write_text(NETLIST.format(gate="OR2x2_ASAP7_75t_L", extra=""))
    patched.write_text(NETLIST.format(gate=patched_gate, extra=extra))
    differences.write_text("".join(f"{p}\n" for p in points))
    command = [sys.executable, str(ECO / "cone.py"), str(frozen), str(patched), "--differences", str(differences),
               "--expect", "u_p.flag"]
    return subprocess.run(command, capture_output=True, text=True)


# CONE CHECK
def test_cone_of_the_one_changed_register(tmp_path):
    result = run_cone(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "only in the patched cone: {'XNOR2x2_ASAP7_75t_L': 1}" in result.stdout
    assert "from u_p.first/QN" in result.stdout
    assert result.stdout.splitlines()[-1] == "cone check PASS"


def test_cone_fails_on_another_changed_register(tmp_path):
    result = run_cone(tmp_path, points=("u_p.flag$_DFF_P_:data", "u_p.first$_DFF_P_:data"))
    assert result.returncode == 1
    assert "registers and pins whose function changed: u_p.first u_p.flag" in result.stdout


def test_cone_fails_on_no_change(tmp_path):
    result = run_cone(tmp_path, points=())
    assert result.returncode == 1


def test_cone_fails_on_an_added_register(tmp_path):
    result = run_cone(tmp_path, extra=EXTRA_REGISTER)
    assert result.returncode == 1
    assert "register added: u_p.spare" in result.stdout


def test_cone_fails_on_a_missing_list(tmp_path):
    result = run_cone(tmp_path)
    (tmp_path / "differences.txt").unlink()
    command = [sys.executable, str(ECO / "cone.py"), str(tmp_path / "frozen.v"), str(tmp_path / "patched.v"),
               "--differences", str(tmp_path / "differences.txt"), "--expect", "u_p.flag"]
    assert subprocess.run(command, capture_output=True, text=True).returncode != 0


# BENCH OUTPUT
def test_bench_lines_and_unknown_lines():
    entries = ["+test=tlast +seed=1", "+test=ring +seed=1"]
    text = "PASS   0.03 s  +test=tlast +seed=1  \nFAIL   0.10 s  +test=ring +seed=1  FIGURE x 1\nbuild failed, see x\n0.13 s in all, 1 failed\n"
    verdicts, problems = bench.parse(text, entries + ["+test=mixed"])
    assert verdicts == {"+test=tlast +seed=1": "PASS", "+test=ring +seed=1": "FAIL"}
    assert problems == ["line not understood: build failed, see x", "no verdict for +test=mixed"]


def test_frozen_failure_must_be_a_frame_check(tmp_path):
    log = tmp_path / "run00.log"
    log.write_text("MISMATCH at 0.000 ns, clk cycle 0, ring cycle 0: watchdog\nBENCH FAIL\n")
    assert bench.first_failure(log) is None
    log.write_text("MISMATCH at 786.370 ns, clk cycle 886, ring cycle 157: read of register 2: 00000000, expected 00000004 under mask 0000000f\n")
    assert bench.first_failure(log).endswith("expected 00000004 under mask 0000000f")
    assert bench.first_failure(tmp_path / "missing.log") is None
