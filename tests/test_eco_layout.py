import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run(script, *arguments):
    command = [sys.executable, os.path.join("scripts", script), *map(str, arguments)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result


# CELLS
GATES = {
    "INVx2": ("!A", "A"),
    "BUFx2": ("A", "A"),
    "NAND2x1": ("(!A) + (!B)", "A B"),
    "NOR2x1": ("(!A * !B)", "A B"),
    "AO22x1": ("(A1 * A2) + (B1 * B2)", "A1 A2 B1 B2"),
    "TIELOx1": ("0", ""),
}


def liberty():
    lines = ["library (demo) {"]
    for name, (function, inputs) in GATES.items():
        output = "L" if name.startswith("TIE") else "Y"
        lines += [f"  cell ({name}_ASAP7_75t_L) {{", f"    pin ({output}) {{", "      direction : output ;",
                  f'      function : "{function}";', "    }"]
        for pin in inputs.split():
            lines += [f"    pin ({pin}) {{", "      direction : input ;", "    }"]
        lines.append("  }")
    lines += ["  cell (DFFHQNx1_ASAP7_75t_L) {", "    pin (QN) {", "      direction : output ;", '      function : "IQN";',
              "    }", "    pin (CLK) {", "      direction : input ;", "    }", "    pin (D) {", "      direction : input ;",
              "    }", "    ff (IQN,IQNN) {", '      clocked_on : "CLK";', '      next_state : "!D";', "    }", "  }", "}"]
    return "\n".join(lines) + "\n"


SPARES = """  INVx2_ASAP7_75t_L spare_0_0_0 (.A(spare_0_0_tie));
  NAND2x1_ASAP7_75t_L spare_0_0_1 (.A(spare_0_0_tie), .B(spare_0_0_tie));
  NOR2x1_ASAP7_75t_L spare_0_0_2 (.A(spare_0_0_tie), .B(spare_0_0_tie));
  AO22x1_ASAP7_75t_L spare_0_0_3 (.A1(spare_0_0_tie), .A2(spare_0_0_tie), .B1(spare_0_0_tie), .B2(spare_0_0_tie));
  TIELOx1_ASAP7_75t_L spare_0_0_tie (.L(spare_0_0_tie));
"""


def netlist(data_logic, spares=True, output="q_a"):
    return f"""module demo (clk, a, b, c, scan_en, y);
  input clk;
  input a;
  input b;
  input c;
  input scan_en;
  output y;
  wire q_a;
  wire q_b;
  wire q_c;
  wire q_flag;
  wire n1;
  wire spare_0_0_tie;
  DFFHQNx1_ASAP7_75t_L \\r_a$_DFF_P_  (.CLK(clk), .D(a), .QN(q_a));
  DFFHQNx1_ASAP7_75t_L \\r_b$_DFF_P_  (.CLK(clk), .D(b), .QN(q_b));
  DFFHQNx1_ASAP7_75t_L \\r_c$_DFF_P_  (.CLK(clk), .D(c), .QN(q_c));
  DFFHQNx1_ASAP7_75t_L \\r_flag$_DFF_P_  (.CLK(clk), .D(n1), .QN(q_flag));
{data_logic}
{SPARES if spares else ""}
  assign y = {output};
endmodule
"""


PLACES = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 9 ;
    - r_a$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - r_b$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
    - r_c$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
    - r_flag$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 1000 ) N ;
    - spare_0_0_0 INVx2_ASAP7_75t_L + FIXED ( 5000 1000 ) N ;
    - spare_0_0_1 NAND2x1_ASAP7_75t_L + FIXED ( 5200 1000 ) N ;
    - spare_0_0_2 NOR2x1_ASAP7_75t_L + FIXED ( 5400 1000 ) N ;
    - spare_0_0_3 AO22x1_ASAP7_75t_L + FIXED ( 5600 1000 ) N ;
    - spare_0_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 5800 1000 ) N ;
END COMPONENTS
END DESIGN
"""


def plan(tmp_path, routed, patched):
    (tmp_path / "cells.lib").write_text(liberty())
    (tmp_path / "routed.v").write_text(routed)
    (tmp_path / "patched.v").write_text(patched)
    (tmp_path / "start.def").write_text(PLACES)
    return run("eco_plan.py", tmp_path / "routed.v", tmp_path / "patched.v", "--def", tmp_path / "start.def",
               "--lib", tmp_path / "cells.lib", "--constant", "scan_en=0", "--tcl", tmp_path / "plan.tcl",
               "--report", tmp_path / "plan.txt")


# PLAN
# The data of the flag register goes from a NOR of two register outputs to
# the AND of three.
OLD_FLAG = "  NOR2x1_ASAP7_75t_L u_old (.A(q_a), .B(q_b), .Y(n1));"
NEW_FLAG = """  wire n2;
  wire n3;
  NAND2x1_ASAP7_75t_L u_new1 (.A(q_a), .B(q_b), .Y(n2));
  INVx2_ASAP7_75t_L u_new3 (.A(q_c), .Y(n3));
  NOR2x1_ASAP7_75t_L u_new2 (.A(n2), .B(n3), .Y(n1));"""


def test_plan_moves_the_flag_onto_spare_gates(tmp_path):
    result = plan(tmp_path, netlist(OLD_FLAG), netlist(NEW_FLAG, spares=False))
    assert result.returncode == 0
    assert "changed: reg:r_flag$_DFF_P_" in result.stdout
    assert "spare gates in spare_0_0" in result.stdout
    text = (tmp_path / "plan.tcl").read_text()
    assert "[list connect {r_flag$_DFF_P_} D {eco_r_flag_1}]" in text


def test_plan_reads_spare_gates_of_an_earlier_change(tmp_path):
    # The flag's NOR went onto the spare NOR, and its old gate drives nothing.
    routed = netlist(OLD_FLAG.replace(".Y(n1)", ".Y(n0)")).replace(
        "NOR2x1_ASAP7_75t_L spare_0_0_2 (.A(spare_0_0_tie), .B(spare_0_0_tie));",
        "NOR2x1_ASAP7_75t_L spare_0_0_2 (.A(q_a), .B(q_b), .Y(n1));").replace("  wire n1;", "  wire n0;\n  wire n1;")
    result = plan(tmp_path, routed, netlist(OLD_FLAG, spares=False))
    assert result.returncode != 0
    assert "no compare point differs" in result.stderr


def test_plan_fails_when_nothing_changed(tmp_path):
    result = plan(tmp_path, netlist(OLD_FLAG), netlist(OLD_FLAG, spares=False))
    assert result.returncode != 0
    assert "no compare point differs" in result.stderr


def test_plan_fails_on_a_changed_port(tmp_path):
    result = plan(tmp_path, netlist(OLD_FLAG), netlist(OLD_FLAG, spares=False, output="q_b"))
    assert result.returncode != 0
    assert "only register next states can change in metal here" in result.stderr


def test_plan_fails_without_free_spares(tmp_path):
    result = plan(tmp_path, netlist(OLD_FLAG, spares=False), netlist(NEW_FLAG, spares=False))
    assert result.returncode != 0
    assert "no network of up to" in result.stderr


# LAYOUT COMPARE
START = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_a NAND2x1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - spare_0_0_1 NOR2x1_ASAP7_75t_L + FIXED ( 2000 1000 ) N ;
    - fill_1 FILLER_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 500 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) ( u_a A ) + USE SIGNAL
      + ROUTED M2 ( 0 500 ) ( 1000 * )
      NEW M1 ( 1000 500 ) VIA12 ;
    - b ( u_a Y ) + USE SIGNAL
      + ROUTED M2 ( 1200 500 ) ( 1800 * ) ;
    - spare_0_0_tie ( spare_0_0_1 A ) ( spare_0_0_1 B ) + USE SIGNAL
      + ROUTED M2 ( 2000 500 ) ( 2100 * ) ;
END NETS
END DESIGN
"""

TECH_LEF = """VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V1 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
END VIA12
"""

# The ECO: b reaches the spare NOR's A on a new M3 wire, and A leaves the tie.
GOOD_ECO = START.replace(
    "    - b ( u_a Y ) + USE SIGNAL\n      + ROUTED M2 ( 1200 500 ) ( 1800 * ) ;",
    "    - b ( u_a Y ) ( spare_0_0_1 A ) + USE SIGNAL\n      + ROUTED M2 ( 1200 500 ) ( 1800 * )\n"
    "      NEW M3 ( 1800 500 ) ( 2000 * ) ;").replace(
    "    - spare_0_0_tie ( spare_0_0_1 A ) ( spare_0_0_1 B )", "    - spare_0_0_tie ( spare_0_0_1 B )")


def compare(tmp_path, eco, planned=("b", "spare_0_0_tie")):
    (tmp_path / "start.def").write_text(START)
    (tmp_path / "eco.def").write_text(eco)
    (tmp_path / "planned.txt").write_text("\n".join(planned) + "\n")
    (tmp_path / "tech.lef").write_text(TECH_LEF)
    return run("eco_check.py", tmp_path / "start.def", tmp_path / "eco.def", "--planned", tmp_path / "planned.txt",
               "--lef", tmp_path / "tech.lef", "--report", tmp_path / "check.txt")


def test_compare_passes_a_metal_only_change(tmp_path):
    result = compare(tmp_path, GOOD_ECO)
    assert result.returncode == 0
    assert "cells_moved 0" in result.stdout
    assert "nets_rerouted 2" in result.stdout
    assert "layers M3" in result.stdout
    assert result.stdout.splitlines()[-1] == "PASS"


def test_compare_fails_on_a_moved_cell(tmp_path):
    result = compare(tmp_path, GOOD_ECO.replace("u_a NAND2x1_ASAP7_75t_L + PLACED ( 1000 1000 )",
                                                "u_a NAND2x1_ASAP7_75t_L + PLACED ( 1054 1000 )"))
    assert result.returncode == 1
    assert "FAIL 1 cells moved, such as u_a" in result.stdout


def test_compare_fails_on_a_resized_cell_and_removed_fill(tmp_path):
    eco = GOOD_ECO.replace("u_a NAND2x1_ASAP7_75t_L", "u_a NAND2x2_ASAP7_75t_L").replace(
        "    - fill_1 FILLER_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;\n", "")
    result = compare(tmp_path, eco)
    assert result.returncode == 1
    assert "FAIL 1 cells resized, such as u_a" in result.stdout
    assert "FAIL 1 cells removed, such as fill_1" in result.stdout


def test_compare_fails_on_an_unplanned_net(tmp_path):
    eco = GOOD_ECO.replace("      + ROUTED M2 ( 0 500 ) ( 1000 * )", "      + ROUTED M2 ( 0 500 ) ( 1100 * )")
    result = compare(tmp_path, eco)
    assert result.returncode == 1
    assert "FAIL net a changed (wires) but is not among the planned nets" in result.stdout


def test_compare_fails_on_a_changed_supply(tmp_path):
    result = compare(tmp_path, GOOD_ECO.replace("( 10000 0 ) + USE POWER", "( 9000 0 ) + USE POWER"))
    assert result.returncode == 1
    assert "FAIL 1 specialnets differ, such as VDD" in result.stdout
