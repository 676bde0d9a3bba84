import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import power_clocks  # noqa: E402
import power_units  # noqa: E402
import slice_toggles  # noqa: E402

# TINY SLICE
# Two window flops behind a clock gate, one crossbar flop on the free tree,
# one SRAM, and logic that reaches them, a port or nothing.
NETLIST = r"""module dwc_slice (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire gclk;
 wire gclk_leaf;
 wire enable;
 wire q0;
 wire q2;
 wire d0;
 wire d2;
 wire ce;
 wire [1:0] rd;

 ICGx2_ASAP7_75t_L \u_window.u_read_gate.u_icg  (.CLK(clk),
    .ENA(enable),
    .SE(a),
    .GCLK(gclk));
 BUFx12f_ASAP7_75t_L clkbuf_0_gclk (.A(gclk),
    .Y(gclk_leaf));
 SDFHx1_ASAP7_75t_L \u_window.rows_q[0]$_DFF_P_  (.CLK(gclk_leaf),
    .D(d0),
    .SE(a),
    .SI(a),
    .QN(q0));
 SDFHx1_ASAP7_75t_L \u_window.rows_q[1]$_DFF_P_  (.CLK(gclk_leaf),
    .D(d0),
    .SE(a),
    .SI(q0),
    .QN(q1));
 SDFHx1_ASAP7_75t_L \u_crossbar.operands[0]$_DFF_P_  (.CLK(clk),
    .D(d2),
    .SE(a),
    .SI(q1),
    .QN(q2));
 INVx1_ASAP7_75t_L _1_ (.A(q2),
    .Y(d0));
 NAND2x1_ASAP7_75t_L _2_ (.A(q0),
    .B(a),
    .Y(d2));
 AND2x2_ASAP7_75t_L _3_ (.A(a),
    .B(q0),
    .Y(enable));
 BUFx2_ASAP7_75t_L _4_ (.A(q2),
    .Y(y_int));
 BUFx2_ASAP7_75t_L hold1 (.A(y_int),
    .Y(y));
 OR2x2_ASAP7_75t_L _5_ (.A(a),
    .B(q2),
    .Y(ce));
 NOR2x1_ASAP7_75t_L _6_ (.A(rd[0]),
    .B(rd[1]),
    .Y(dangling));
 fakeram_256x64 \u_line_buffer.g_bank[0].u_sram.u_ram  (.rd_out({rd[1],
    rd[0]}),
    .ce_in(ce),
    .clk(clk));
 FILLER_ASAP7_75t_L FILLER_0_1 ();
endmodule
"""

INSTANCES = [
    ("u_window.u_read_gate.u_icg", "ICGx2_ASAP7_75t_L", 1e-6, 2e-6, 1e-9),
    ("clkbuf_0_gclk", "BUFx12f_ASAP7_75t_L", 10e-6, 20e-6, 1e-9),
    ("u_window.rows_q[0]$_DFF_P_", "SDFHx1_ASAP7_75t_L", 3e-6, 1e-6, 1e-9),
    ("u_window.rows_q[1]$_DFF_P_", "SDFHx1_ASAP7_75t_L", 3e-6, 1e-6, 1e-9),
    ("u_crossbar.operands[0]$_DFF_P_", "SDFHx1_ASAP7_75t_L", 4e-6, 1e-6, 1e-9),
    ("_1_", "INVx1_ASAP7_75t_L", 1e-6, 1e-6, 1e-9),
    ("_2_", "NAND2x1_ASAP7_75t_L", 1e-6, 1e-6, 1e-9),
    ("_3_", "AND2x2_ASAP7_75t_L", 1e-6, 1e-6, 1e-9),
    ("_4_", "BUFx2_ASAP7_75t_L", 1e-6, 1e-6, 1e-9),
    ("hold1", "BUFx2_ASAP7_75t_L", 1e-6, 1e-6, 1e-9),
    ("_5_", "OR2x2_ASAP7_75t_L", 1e-6, 1e-6, 1e-9),
    ("_6_", "NOR2x1_ASAP7_75t_L", 1e-6, 1e-6, 1e-9),
    ("u_line_buffer.g_bank[0].u_sram.u_ram", "fakeram_256x64", 3e-3, 1e-5, 1.289e-4),
    ("FILLER_0_1", "FILLER_ASAP7_75t_L", 0.0, 0.0, 0.0),
]

ACTIVITY = r"""set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(u_window.rows_q\[0\]\$_DFF_P_.CLK)" {1e+09 0.5}
set "::so::activity(u_window.rows_q\[0\]\$_DFF_P_.QN)" {1e+08 0.5}
set "::so::activity(u_window.rows_q\[1\]\$_DFF_P_.CLK)" {1e+09 0.5}
set "::so::activity(u_window.rows_q\[1\]\$_DFF_P_.QN)" {3e+08 0.5}
set "::so::activity(u_crossbar.operands\[0\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_crossbar.operands\[0\]\$_DFF_P_.QN)" {1e+09 0.5}
set "::so::activity(u_window.u_read_gate.u_icg.CLK)" {2e+09 0.5}
set "::so::activity(u_window.u_read_gate.u_icg.GCLK)" {1e+09 0.25}
set "::so::activity(u_line_buffer.g_bank\[0\].u_sram.u_ram.clk)" {2e+09 0.5}
set "::so::activity(u_line_buffer.g_bank\[0\].u_sram.u_ram.ce_in)" {1e+06 0.25}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    puts $objects
}
"""


def table(rows):
    lines = ["\t".join(power_units.COLUMNS)]
    for instance, cell, internal, switching, leakage in rows:
        lines.append("\t".join([instance, cell] + [repr(value) for value in
                                                   (internal, switching, leakage, internal + switching + leakage)]))
    return "\n".join(lines) + "\n"


@pytest.fixture
def tiny(tmp_path):
    (tmp_path / "9_final.v").write_text(NETLIST)
    (tmp_path / "instances.tsv").write_text(table(INSTANCES))
    (tmp_path / "activity.tcl").write_text(ACTIVITY)
    limits = tmp_path / "limits"
    limits.mkdir()
    (limits / "dwc_slice.limits.toml").write_text("[power]\nmacro_mw.fakeram_256x64 = 1.5\n")
    return tmp_path


def run(script, *arguments):
    command = [sys.executable, os.path.join(ROOT, "scripts", script), *map(str, arguments)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


# UNITS
def test_units_of_a_tiny_slice(tiny):
    level = power_units.Level(tiny / "instances.tsv", tiny / "9_final.v", tiny / "limits")
    units = level.units
    assert units["u_window.u_read_gate.u_icg"] == power_units.GATES
    assert units["clkbuf_0_gclk"] == power_units.TREE
    assert units["hold1"] == power_units.HOLD
    assert units["FILLER_0_1"] == power_units.PHYSICAL
    assert units["u_line_buffer.g_bank[0].u_sram.u_ram"] == power_units.LB_SRAMS
    # _1_ feeds both window flops, _2_ the crossbar flop alone
    assert units["_1_"] == power_units.WINDOW
    assert units["_2_"] == power_units.CROSSBAR
    # the gate's enable lands with the flops that the gate clocks
    assert units["_3_"] == power_units.WINDOW
    assert units["_4_"] == power_units.PORTS
    assert units["_5_"] == power_units.LINE_BUFFER
    assert units["_6_"] == power_units.PORTS

    window = level.table[power_units.WINDOW]
    assert window["cells"] == 4
    assert window["internal"] == pytest.approx(8e-3)
    assert window["switching"] == pytest.approx(4e-3)
    sram = level.table[power_units.LB_SRAMS]
    assert sram["added"] == pytest.approx(1.5)
    assert sram["total"] == pytest.approx(3.0 + 0.01 + 0.1289 + 1.5)
    total = sum(sum(row[2:]) for row in INSTANCES) * 1e3 + 1.5
    assert level.total() == pytest.approx(total)


def test_units_majority_and_ports(tiny):
    netlist = NETLIST.replace(" NAND2x1_ASAP7_75t_L _2_ (.A(q0),", " NAND2x1_ASAP7_75t_L _2_ (.A(q0),\n    .C(q0),")
    netlist = netlist.replace(".D(d2),", ".D(d2x),").replace(" INVx1_ASAP7_75t_L _1_ (.A(q2),",
                                                           " INVx1_ASAP7_75t_L _1_ (.A(d2),")
    (tiny / "9_final.v").write_text(netlist.replace("    .Y(d0));", "    .Y(d0));\n BUFx2_ASAP7_75t_L _7_ "
                                                     "(.A(d2), .Y(d2x));"))
    rows = INSTANCES + [("_7_", "BUFx2_ASAP7_75t_L", 1e-6, 1e-6, 1e-9)]
    (tiny / "instances.tsv").write_text(table(rows))
    level = power_units.Level(tiny / "instances.tsv", tiny / "9_final.v", tiny / "limits")
    # _2_ now reaches two window flops through _1_ and one crossbar flop through _7_
    assert level.units["_2_"] == power_units.WINDOW


def test_units_report_runs(tiny):
    result = run("power_units.py", tiny / "instances.tsv", tiny / "9_final.v", "--limits-dir", tiny / "limits")
    assert result.returncode == 0
    assert "dwc_slice: " in result.stdout
    assert "1 x fakeram_256x64 at 1.5 mW added" in result.stdout


def test_units_fail_on_a_short_line(tiny):
    text = table(INSTANCES).replace("\t1e-06\t2e-06\t1e-09\t", "\t1e-06\t2e-06\t", 1)
    (tiny / "instances.tsv").write_text(text)
    result = run("power_units.py", tiny / "instances.tsv", tiny / "9_final.v", "--limits-dir", tiny / "limits")
    assert result.returncode == 1
    assert "cannot read 'u_window.u_read_gate.u_icg" in result.stderr


def test_units_fail_on_an_instance_missing_from_the_netlist(tiny):
    rows = INSTANCES + [("_99_", "INVx1_ASAP7_75t_L", 1e-6, 1e-6, 1e-9)]
    (tiny / "instances.tsv").write_text(table(rows))
    result = run("power_units.py", tiny / "instances.tsv", tiny / "9_final.v", "--limits-dir", tiny / "limits")
    assert result.returncode == 1
    assert "instance _99_ is not in" in result.stderr


def test_units_fail_without_limits(tiny):
    result = run("power_units.py", tiny / "instances.tsv", tiny / "9_final.v", "--limits-dir", tiny)
    assert result.returncode == 1


# SLOW-CORNER LEAKAGE
def test_leakage_by_flavour(tiny):
    level = power_units.Level(tiny / "instances.tsv", tiny / "9_final.v", tiny / "limits")
    lines = ["instance\tcell\tleakage_w"]
    for instance, cell, *_ in INSTANCES:
        value = "none" if cell.startswith("FILLER") else ("1e-07" if cell.startswith("fakeram") else "1e-08")
        lines.append(f"{instance}\t{cell}\t{value}")
    (tiny / "leakage.tsv").write_text("\n".join(lines) + "\n")
    slow = power_units.read_leakage(tiny / "leakage.tsv", level)
    text, ss, tt = power_units.leakage_report(level, slow)
    assert ss == pytest.approx(12 * 1e-5 + 1e-4)
    assert tt == pytest.approx((12 * 1e-9 + 1.289e-4) * 1e3)
    assert any(line.startswith("LVT ") and " 12 " in line for line in text)


def test_leakage_fails_on_a_cell_without_a_view(tiny):
    level = power_units.Level(tiny / "instances.tsv", tiny / "9_final.v", tiny / "limits")
    lines = ["instance\tcell\tleakage_w"] + [f"{row[0]}\t{row[1]}\tnone" for row in INSTANCES]
    (tiny / "leakage.tsv").write_text("\n".join(lines) + "\n")
    with pytest.raises(power_units.InputError, match="has no library view"):
        power_units.read_leakage(tiny / "leakage.tsv", level)


# CLOCKS
def test_clocks_of_a_tiny_slice(tiny):
    level, flops, gates, srams = power_clocks.analyse(tiny / "instances.tsv", tiny / "9_final.v",
                                                      tiny / "activity.tcl")
    assert level == "dwc_slice"
    window = flops[power_units.WINDOW]
    assert (window["flops"], window["gated"]) == (2, 2)
    assert window["edges"] == pytest.approx(1e9)
    assert window["changes"] == pytest.approx(4e8)
    assert window["internal"] == pytest.approx(6e-3)
    crossbar = flops[power_units.CROSSBAR]
    assert (crossbar["flops"], crossbar["gated"]) == (1, 0)
    assert 1 - crossbar["changes"] / crossbar["edges"] == pytest.approx(0.0)
    assert gates["u_window.u_read_gate.u_icg"]["flops"] == 2
    assert srams == [("u_line_buffer.g_bank[0].u_sram.u_ram", "fakeram_256x64", 1e9, 0.25, 3.0)]
    text = "\n".join(power_clocks.report(level, flops, gates, srams))
    assert "60.00" in text


def test_clocks_fail_on_a_bad_activity_line(tiny):
    text = ACTIVITY.replace('{1e+08 0.5}', '{1e+08}')
    (tiny / "activity.tcl").write_text(text)
    result = run("power_clocks.py", tiny / "instances.tsv", tiny / "9_final.v", tiny / "activity.tcl")
    assert result.returncode == 1
    assert "cannot read 'set \"::so::activity(u_window.rows_q" in result.stderr


def test_clocks_fail_on_a_flop_without_activity(tiny):
    text = "\n".join(line for line in ACTIVITY.splitlines() if "operands" not in line) + "\n"
    (tiny / "activity.tcl").write_text(text)
    result = run("power_clocks.py", tiny / "instances.tsv", tiny / "9_final.v", tiny / "activity.tcl")
    assert result.returncode == 1
    assert "no activity for u_crossbar.operands[0]$_DFF_P_.QN" in result.stderr


# SLICE TOGGLES
def point(hierarchy, signal, count, edge="0->1"):
    return f"C '\x01t\x02toggle\x01page\x02v_toggle/x\x01o\x02{signal}:{edge}\x01h\x02{hierarchy}' {count}\n"


def coverage(tmp_path, slices=range(4), hierarchy="dwc_tb.dut.u_slice{}"):
    text = "# SystemC::Coverage-3\n"
    for index in slices:
        base = hierarchy.format(index)
        text += point(f"{base}.g_lane[0].u_lane", "sum", 10 * (index + 1))
        text += point(f"{base}.g_lane[0].u_lane", "sum", 5, "1->0")
        text += point(f"{base}.u_window", "window", 7)
        text += point(base, "fill_valid_q", 3)
    text += point("dwc_tb.dut.u_parser", "state", 100)
    path = tmp_path / "coverage.dat"
    path.write_text(text)
    return path


def test_toggles_sum_each_slice(tmp_path):
    counts = slice_toggles.sum_toggles(slice_toggles.coverage_points(coverage(tmp_path)))
    assert counts[0]["lanes"] == 15
    assert counts[3]["lanes"] == 45
    assert counts[2]["window"] == 7
    assert counts[1]["ports"] == 3
    text = "\n".join(slice_toggles.report(counts, "workload"))
    assert "total" in text


def test_toggles_fail_on_a_missing_slice(tmp_path):
    result = run("slice_toggles.py", "--work", tmp_path, "--coverage", coverage(tmp_path, slices=(0, 1, 3)))
    assert result.returncode == 1
    assert "no toggle count for slice 2" in result.stderr


def test_toggles_fail_on_slices_summed_together(tmp_path):
    path = coverage(tmp_path, slices=(0,), hierarchy="dwc_tb.dut.u_slice*")
    with pytest.raises(slice_toggles.InputError, match="sums several slices"):
        slice_toggles.sum_toggles(slice_toggles.coverage_points(path))
