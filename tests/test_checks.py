import os
import re
import shutil
import struct
import subprocess
import sys

import pytest


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
BUILD = os.path.join(ROOT, os.environ.get("BUILD", "build"))


def run(script, *arguments, timeout=300, environment=None):
    command = [sys.executable, os.path.join("scripts", script), *arguments]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout, env=environment)
    print(result.stdout, result.stderr)
    return result


# CELL SHARES
def test_shares_pass_on_a_good_slice():
    result = run("cell_shares.py", "dwc_slice", os.path.join(CASES, "shares", "slice_good.def"))
    assert result.returncode == 0
    assert "utilization 54.4%" in result.stdout
    assert "excluded: 72 taps, fill and decap cells, 0 macros" in result.stdout
    assert "0 failed" in result.stdout


def test_shares_fail_on_a_bad_slice():
    result = run("cell_shares.py", "dwc_slice", os.path.join(CASES, "shares", "slice_bad.def"))
    assert result.returncode == 1
    for message in [
        "FAIL outline: die 7.18 x 4.32 um has aspect 1.663, target 1.5",
        "FAIL utilization: 13.8% of the core, window 53 to 55%",
        "FAIL slvt: dwc_slice: 57.1% of cells are SLVT, at most 32%",
        "FAIL hold: dwc_slice: hold buffers are 21.7% of cell area, under 10%",
    ]:
        assert message in result.stdout


def test_shares_fail_on_wide_plain_channels():
    result = run("cell_shares.py", "dwc_top", os.path.join(CASES, "shares", "top_bad.def"),
                 "--lef", os.path.join(CASES, "shares", "slice.lef"))
    assert result.returncode == 1
    assert "FAIL channel: 20.00 um plain column channel between u_slice0 and u_slice2, at most 12.0" in result.stdout
    assert "FAIL channel: 13.00 um plain row channel between u_slice2 and u_slice3, at most 12.0" in result.stdout
    assert "between u_slice0 and u_slice1" not in result.stdout


def test_shares_count_spares_apart():
    result = run("cell_shares.py", "dwc_slice", os.path.join(CASES, "shares", "slice_spares.def"))
    assert result.returncode == 0
    assert "dwc_slice                    50       5   10.0%" in result.stdout
    assert re.search(r"^  spares +14 +1\.8$", result.stdout, re.MULTILINE)


def test_shares_fail_on_a_truncated_def():
    result = run("cell_shares.py", "dwc_slice", os.path.join(CASES, "shares", "slice_truncated.def"))
    assert result.returncode == 1
    assert "has no END DESIGN" in result.stdout


# SPARE CELLS
def spares(case):
    folder = os.path.join(CASES, "spares")
    return run("spares_check.py", "dwc_slice", os.path.join(folder, case), "--flow-dir", os.path.join(folder, "flow"),
               "--lef", os.path.join(folder, "cells.lef"), os.path.join(folder, "ram.lef"))


def test_spares_pass_on_full_clusters():
    result = spares("good.def")
    assert result.returncode == 0
    assert "DFFHQNx1                   2         4       8      2.33" in result.stdout
    assert "TIELOx1 (tie)              1         4       4      0.17" in result.stdout
    assert "clusters: 4 found in columns 0 to 1 and rows 0 to 1, 4 full" in result.stdout
    assert "standard-cell area: 2024 sample points" in result.stdout
    assert "coverage: largest distance 15.4 um" in result.stdout
    assert " 0 failed" in result.stdout


def test_spares_fail_on_a_missing_member():
    result = spares("missing_member.def")
    assert result.returncode == 1
    assert "not full: 1_0" in result.stdout
    assert "FAIL cluster: 1_0 not full: lacks spare_1_0_8 (OAI22x1)" in result.stdout


def test_spares_fail_on_a_member_far_from_its_cluster():
    result = spares("far_member.def")
    assert result.returncode == 1
    assert "FAIL cluster: 0_1 not full: spare_0_1_11 is 9.5 um from the cluster centre (28.7, 34.2), at most 6.0" in result.stdout


def test_spares_fail_on_an_output_in_a_net():
    result = spares("output_net.def")
    assert result.returncode == 1
    assert "FAIL connection: spare_1_1_0 output Y is on net n1, it must be unconnected" in result.stdout
    assert "184 passed, 1 failed" in result.stdout


def test_spares_fail_on_a_flop_clock_on_a_real_net():
    result = spares("flop_clock.def")
    assert result.returncode == 1
    assert "FAIL connection: spare_0_0_11 CLK is on clk, not spare_0_0_tie" in result.stdout
    assert "184 passed, 1 failed" in result.stdout


def test_spares_fail_on_a_gap():
    result = spares("gap.def")
    assert result.returncode == 1
    assert "FAIL coverage: 34.3 um from (62.5, 44.5) to the nearest full cluster 1_0, at most 25.0" in result.stdout
    assert "FAIL cluster" not in result.stdout


def test_spares_fail_on_a_truncated_def():
    result = spares("truncated.def")
    assert result.returncode == 1
    assert "FAIL input: " in result.stdout
    assert "truncated.def has no END DESIGN" in result.stdout


def test_spares_fail_on_an_unreadable_placement(tmp_path):
    folder = os.path.join(CASES, "spares")
    broken = tmp_path / "broken.def"
    with open(os.path.join(folder, "good.def")) as handle:
        broken.write_text(handle.read().replace("+ PLACED ( 29808 12150 ) FS", "+ PLACED ( 29808 ) FS"))
    result = run("spares_check.py", "dwc_slice", str(broken), "--flow-dir", os.path.join(folder, "flow"),
                 "--lef", os.path.join(folder, "cells.lef"), os.path.join(folder, "ram.lef"))
    assert result.returncode == 1
    assert "in COMPONENTS has a placement that cannot be read: - spare_0_0_tie" in result.stdout


def test_spares_fail_without_spares():
    result = spares("no_spares.def")
    assert result.returncode == 1
    assert "no_spares.def holds no spare cells" in result.stdout


def test_spares_fail_on_a_missing_setting(tmp_path):
    flow = tmp_path / "flow"
    shutil.copytree(os.path.join(CASES, "spares", "flow"), flow)
    setup = flow / "dwc_slice" / "setup.tcl"
    setup.write_text(setup.read_text().replace("max_distance", "max_spacing"))
    folder = os.path.join(CASES, "spares")
    result = run("spares_check.py", "dwc_slice", os.path.join(folder, "good.def"), "--flow-dir", str(flow),
                 "--lef", os.path.join(folder, "cells.lef"), os.path.join(folder, "ram.lef"))
    assert result.returncode == 1
    assert "setup.tcl sets no ::spares(max_distance)" in result.stdout


def spares_with_keepout(tmp_path, box):
    flow = tmp_path / "flow"
    shutil.copytree(os.path.join(CASES, "spares", "flow"), flow)
    setup = flow / "dwc_slice" / "setup.tcl"
    setup.write_text(setup.read_text() + f"set ::spares(keepout) {{{{{box}}}}}\n")
    folder = os.path.join(CASES, "spares")
    return run("spares_check.py", "dwc_slice", os.path.join(folder, "good.def"), "--flow-dir", str(flow),
               "--lef", os.path.join(folder, "cells.lef"), os.path.join(folder, "ram.lef"))


def test_spares_count_cells_in_a_keepout(tmp_path):
    result = spares_with_keepout(tmp_path, "40 20 45 25")
    assert result.returncode == 0
    assert "keep-out (40, 20) to (45, 25) um: 0 cells, 0 spares" in result.stdout


def test_spares_fail_on_a_spare_in_a_keepout(tmp_path):
    result = spares_with_keepout(tmp_path, "25 10 32 14")
    assert result.returncode == 1
    assert "FAIL keep-out: " in result.stdout


# CLOCK REPORT
def test_clock_report_passes_on_good_arrivals():
    result = run("clock_report.py", "--arrivals", os.path.join(CASES, "clock", "good.tsv"))
    assert result.returncode == 0
    assert "22 passed, 0 failed" in result.stdout


def test_clock_report_fails_on_bad_arrivals():
    result = run("clock_report.py", "--arrivals", os.path.join(CASES, "clock", "bad.tsv"))
    assert result.returncode == 1
    for message in [
        "FAIL core flop skew, both levels at ss nominal: 180.0, target <= 100",
        "FAIL largest insertion, flops and SRAM pins at ss nominal: 600.0, target <= 595 (u_slice1/u_lane.acc[3]$_DFF_P_/CLK)",
        "FAIL fabric flops (3) at ss nominal: 420.0 to 475.0, target 430 to 510",
        "FAIL u_slice1 port to flops at ss nominal: 195.0 to 330.0, target 145 to 185",
        "FAIL u_slice3 clock port latency at ss nominal: 290.0, target 295 to 305",
        "FAIL slice clock ports, largest difference at ss nominal: 20.0, target <= 10",
        "FAIL dwc_top SRAM clocks (2) ahead of its flops at ss nominal: 13.0 to 73.0, target 60 to 120",
        "FAIL fabric flops (3) at ss derated: 399.0 to 498.8, target 430 to 510",
        "FAIL core flop skew, common path credited at ss derated: 206.0, target <= 100 "
        "(u_slice1/u_lane.acc[3]$_DFF_P_/CLK to u_fabric.stage1_data[0]$_DFF_P_/CLK)",
    ]:
        assert message in result.stdout


def test_clock_report_fails_on_an_unreadable_table():
    result = run("clock_report.py", "--arrivals", os.path.join(CASES, "clock", "unreadable.tsv"))
    assert result.returncode == 1
    assert "line 6 cannot be read" in result.stdout


def test_clock_report_fails_without_sram_sinks():
    timer = os.environ.get("TIMER_CMD")
    assert timer, "TIMER_CMD names no timer"
    result = run("clock_report.py", "--build", os.path.join(CASES, "flat", "levels"),
                 "--constraints", os.path.join(CASES, "flat", "constraints"),
                 "--work", os.path.join(BUILD, "checks", "tests", "clock"), "--timer", timer, timeout=600)
    assert result.returncode == 1
    assert "9 flops, 0 SRAM clock pins, 4 tree cells, 4 slice port pins, 0 sinks without an arrival" in result.stdout
    assert "FAIL ss nominal: 9 flops, 0 SRAM pins and 4 port pins in the table" in result.stdout


# FLAT TIMING
# The small flat design has a clock far too fast for the path through the
# slices and a hold uncertainty above every path in the functional mode, and
# meets both in shift. Its constraints do not read the grade, so any grade
# serves here.
def flat_timing(build, work, grade="1125mhz"):
    timer = os.environ.get("TIMER_CMD")
    assert timer, "TIMER_CMD names no timer"
    environment = {name: value for name, value in os.environ.items() if name != "DWC_GRADE"}
    if grade is not None:
        environment["DWC_GRADE"] = grade
    return run("flat_timing.py", "--build", build, "--constraints", os.path.join(CASES, "flat", "constraints"),
               "--work", work, "--timer", timer, timeout=600, environment=environment)


def test_flat_timing_fails_on_negative_slack():
    result = flat_timing(os.path.join(CASES, "flat", "levels"), os.path.join(BUILD, "checks", "tests", "flat"))
    assert result.returncode == 1
    assert "FAIL setup: func ss: WNS -" in result.stdout
    assert "FAIL hold: func ff: WNS -" in result.stdout
    assert "FAIL setup: shift" not in result.stdout
    assert "FAIL hold: shift" not in result.stdout
    assert "FAIL parasitics" not in result.stdout
    assert "FLAT TIMING FAIL (1125mhz)" in result.stdout


def test_flat_timing_fails_without_a_grade(tmp_path):
    result = flat_timing(os.path.join(CASES, "flat", "levels"), str(tmp_path / "work"), grade=None)
    assert result.returncode == 1
    assert "FAIL input: DWC_GRADE is '', not 1125mhz or 1250mhz" in result.stdout
    assert "FLAT TIMING PASS" not in result.stdout


def test_flat_timing_fails_on_a_missing_spef(tmp_path):
    build = tmp_path / "build"
    shutil.copytree(os.path.join(CASES, "flat", "levels"), build)
    os.remove(build / "dwc_slice" / "9_final.spef")
    result = flat_timing(str(build), str(tmp_path / "work"))
    assert result.returncode == 1
    assert "FAIL input: dwc_slice:" in result.stdout
    assert "9_final.spef is missing or empty" in result.stdout


def test_flat_timing_fails_on_unannotated_nets(tmp_path):
    build = tmp_path / "build"
    shutil.copytree(os.path.join(CASES, "flat", "levels"), build)
    spef = build / "dwc_top" / "9_final.spef"
    text = spef.read_text()
    start = text.index("*D_NET a ")
    spef.write_text(text[:start] + text[text.index("*END", start) + len("*END\n"):])
    result = flat_timing(str(build), str(tmp_path / "work"))
    assert result.returncode == 1
    assert "FAIL parasitics: func ss: 1 loaded drivers without parasitics, such as ff_a/QN" in result.stdout


# SLICE BUDGETS
# The case's flat timing is at 888 ps. The 1.25 GHz folder takes it at 800 ps,
# with every required time 88 ps earlier, so that each share stays the same.
def budget_build(tmp_path, period=800):
    build = tmp_path / "build"
    shutil.copytree(os.path.join(CASES, "budgets"), build)
    flat = build / "checks" / "flat_timing_1250mhz"
    os.rename(build / "checks" / "flat_timing", flat)
    for ports in flat.glob("*.slice_ports.rpt"):
        lines = []
        for line in ports.read_text().splitlines(keepends=True):
            fields = line.split()
            if fields and fields[0] in ("input", "output") and fields[-1] != "untimed":
                fields[-1] = f"{float(fields[-1]) - 888 + period:.3f}"
                line = " ".join(fields) + "\n"
            lines.append(line.replace("period 888.000", f"period {period:.3f}"))
        ports.write_text("".join(lines))
    os.makedirs(build / "checks" / "clock_report")
    shutil.copy(os.path.join(CASES, "clock", "good.tsv"), build / "checks" / "clock_report" / "clock_arrivals.tsv")
    return build


def test_slice_budgets_table_of_a_good_run(tmp_path):
    build = budget_build(tmp_path)
    table = tmp_path / "slice_budgets.inc"
    result = run("slice_budgets.py", "case-1", "--build", str(build), "--out", str(table))
    assert result.returncode == 0
    assert "0 budgets missed" in result.stdout
    text = table.read_text()
    assert text.startswith(".. Generated by scripts/slice_budgets.py from run case-1")
    assert ".. list-table:: Slice budgets in run case-1, func mode at 1.25 GHz (800 ps), ps" in text
    assert "   * - budget\n     -\n     - 295 to 305 (SS)\n     - 145 to 185 (SS)\n     -\n     - 460\n     - 315\n" \
        in text
    assert "   * - ``u_slice0``\n     - SS\n     - 300.0\n     - 165.0 to 178.0\n     - 465.0\n     - 240.0\n" in text
    assert "Of the 775 ps that the 800 ps period" in text
    assert "460 ps lie outside the slice and it keeps\n315 ps inside" in text
    assert "leaves the slice 403 ps\ninside at 888 ps in the 1.125 GHz grade" in text
    assert "``scan_en`` and ``scan_out[*]`` of every slice" in text


def test_slice_budgets_fail_on_the_slower_grade(tmp_path):
    build = budget_build(tmp_path, period=888)
    table = tmp_path / "slice_budgets.inc"
    result = run("slice_budgets.py", "case-1", "--build", str(build), "--out", str(table))
    assert result.returncode == 1
    assert ("func.ss.slice_ports.rpt gives clk a period of 888 ps, not the 800 ps of the 1250mhz grade "
            "at which the budgets are derived") in result.stdout
    assert not table.exists()


def test_slice_budgets_mark_a_share_over_its_budget(tmp_path):
    build = budget_build(tmp_path)
    ports = build / "checks" / "flat_timing_1250mhz" / "func.ss.slice_ports.rpt"
    ports.write_text(ports.read_text().replace("u_slice2/hold1/A rise 740.000", "u_slice2/hold1/A rise 990.000"))
    table = tmp_path / "slice_budgets.inc"
    result = run("slice_budgets.py", "case-1", "--build", str(build), "--out", str(table))
    assert result.returncode == 1
    assert "FAIL budget: u_slice2 SS scan_in outside share: 523.0 ps at scan_in[0], budget 460 ps" in result.stdout
    assert "523.0 (miss)" in table.read_text()


def test_slice_budgets_fail_on_a_missing_section(tmp_path):
    build = budget_build(tmp_path)
    ports = build / "checks" / "flat_timing_1250mhz" / "func.ff.slice_ports.rpt"
    ports.write_text("".join(line for line in ports.read_text().splitlines(keepends=True)
                             if not line.startswith("reference u_slice2 ")))
    table = tmp_path / "slice_budgets.inc"
    result = run("slice_budgets.py", "case-1", "--build", str(build), "--out", str(table))
    assert result.returncode == 1
    assert "func.ff.slice_ports.rpt has no mean clock arrival for u_slice2" in result.stdout
    assert not table.exists()


def test_flat_timing_reports_the_slice_ports(tmp_path):
    flat_timing(os.path.join(CASES, "flat", "levels"), str(tmp_path))
    text = (tmp_path / "func.ss.slice_ports.rpt").read_text()
    for instance in ("u_slice0", "u_slice1", "u_slice2", "u_slice3"):
        assert f"reference {instance} registers 1 mean " in text
        assert f"input {instance} d {instance}/s_ff/D rise " in text
        assert f"output {instance} q {instance}/s_inv/Y fall " in text
    assert "clock clk period 30.000 uncertainty 25.000" in text
    assert "u_slice0 clk " not in text


# HAND-OFF EXCERPTS
# The small design's constraints do not read the grade, so its flat timing
# serves in both grades' folders.
def excerpt_build(tmp_path):
    build = tmp_path / "build"
    flat_timing(os.path.join(CASES, "flat", "levels"), str(build / "checks" / "flat_timing_1125mhz"))
    shutil.copytree(build / "checks" / "flat_timing_1125mhz", build / "checks" / "flat_timing_1250mhz")
    clocks = build / "checks" / "clock_report"
    os.makedirs(clocks)
    shutil.copy(os.path.join(CASES, "clock", "good.tsv"), clocks / "clock_arrivals.tsv")
    log = clocks / "clock_report.log"
    log.write_text("PARASITICS unannotated drivers with loads 0\n"
                   "CLOCK sinks flops 9 srams 8 tree cells 4 port pins 4 without arrival 0\n")
    return build


def test_handoff_excerpts_need_every_section(tmp_path):
    build = excerpt_build(tmp_path)
    log = build / "checks" / "clock_report" / "clock_report.log"
    out = tmp_path / "excerpts"
    result = run("handoff_excerpts.py", "case-2", "--build", str(build), "--out", str(out))
    assert result.returncode == 0
    flat = (out / "flat_timing.txt").read_text()
    assert flat.startswith("Run case-2: flat timing")
    assert flat.index("1.125 GHz grade (1125mhz), clk 30 ps\n") < flat.index("1.25 GHz grade (1250mhz), clk 30 ps\n")
    assert flat.count("func ss setup: -137.0 ps in group clk") == 2
    assert (out / "clock_report.txt").read_text().startswith("Run case-2: flat clock report")
    assert "22 passed, 0 failed" in (out / "clock_report.txt").read_text()

    log.write_text("PARASITICS unannotated drivers with loads 0\n")
    result = run("handoff_excerpts.py", "case-2", "--build", str(build), "--out", str(tmp_path / "again"))
    assert result.returncode == 1
    assert "clock_report.log has no sink summary or annotation line" in result.stdout
    assert not (tmp_path / "again").exists()


def test_handoff_excerpts_need_both_grades(tmp_path):
    build = excerpt_build(tmp_path)
    shutil.rmtree(build / "checks" / "flat_timing_1250mhz")
    out = tmp_path / "excerpts"
    result = run("handoff_excerpts.py", "case-2", "--build", str(build), "--out", str(out))
    assert result.returncode == 1
    assert "flat_timing_1250mhz is missing (make flat-timing-1250mhz)" in result.stdout
    assert not out.exists()


# VIEWS READ-BACK
# The sessions come from a stand-in for the place-and-route tool, which prints
# the figures of session.txt, so these tests judge the comparison alone.
def gds_record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data


PERIODS = {"1125mhz": 888, "1250mhz": 800}


def grade_name(grade):
    return "dwc_top" if grade == "1125mhz" else f"dwc_top_{grade}"


# Both grades' constraints and models, as the views folder holds them. The
# stand-in session checks the 1.125 GHz grade's model names alone.
def views_folder(tmp_path):
    views = tmp_path / "views"
    views.mkdir()
    stream = gds_record(0x0002, b"\x02\x58") + gds_record(0x0102, bytes(24)) + gds_record(0x0206, b"views\0")
    for name in (b"dwc_top\0", b"dwc_slice\0"):
        stream += gds_record(0x0502, bytes(24)) + gds_record(0x0606, name) + gds_record(0x0700)
    (views / "dwc_top.gds").write_bytes(stream + gds_record(0x0400))
    (views / "dwc_top.spef").write_text('*SPEF "ieee 1481-1999"\n*DESIGN "dwc_top"\n')
    for grade, period in PERIODS.items():
        name = grade_name(grade)
        for mode, clock_period in (("func", period), ("shift", 10000)):
            (views / f"{name}.{mode}.sdc").write_text(
                f"create_clock -name clk -period {clock_period} [get_ports clk]\n"
                "create_clock -name ring_clk -period 5000 [get_ports ring_clk]\n")
        for corner in ("ss", "tt", "ff", "shift_ss", "shift_ff"):
            (views / f"{name}_{corner}.lib").write_text(f"library ({name}_{corner}) {{\n}}\n")
    shutil.copy(os.path.join(CASES, "views", "session.txt"), views / "session.txt")
    return views


def views_check(tmp_path, views, grade="1125mhz"):
    tool = f"{sys.executable} {os.path.join(CASES, 'views', 'session.py')}"
    return run("views_check.py", "--views", str(views), "--build", str(tmp_path), "--work", str(tmp_path / "work"),
               "--pnr", tool, "--grade", grade)


def edit_sessions(views, old, new):
    text = (views / "session.txt").read_text()
    assert old in text
    (views / "session.txt").write_text(text.replace(old, new))


@pytest.mark.parametrize("grade", sorted(PERIODS))
def test_views_check_passes_on_agreeing_sessions(tmp_path, grade):
    result = views_check(tmp_path, views_folder(tmp_path), grade)
    assert result.returncode == 0
    assert f"sdc: both modes of the {grade} grade define clk and ring_clk and source nothing" in result.stdout
    assert "held shift ss: ring_rst_n rst_n scan_en test_mode" in result.stdout
    assert "50 figures in 5 sessions, largest difference 1.0 ps, 0 faults" in result.stdout
    assert f"VIEWS CHECK PASS ({grade})" in result.stdout


def test_views_check_fails_on_another_grades_period(tmp_path):
    views = views_folder(tmp_path)
    shutil.copy(views / "dwc_top.func.sdc", views / "dwc_top_1250mhz.func.sdc")
    result = views_check(tmp_path, views, "1250mhz")
    assert result.returncode == 1
    assert "dwc_top_1250mhz.func.sdc does not give clk the grade's period of 800.0 ps" in result.stdout
    assert "VIEWS CHECK FAIL" in result.stdout


def test_views_check_fails_on_a_model_from_other_parasitics(tmp_path):
    views = views_folder(tmp_path)
    edit_sessions(views, "* * * | CLOCK clk earliest 353.5 latest 464.6",
                  "routed * * | CLOCK clk earliest 353.5 latest 464.6\n"
                  "model * ss | CLOCK clk earliest 350.6 latest 461.6\n"
                  "model * tt | CLOCK clk earliest 353.5 latest 464.6\n"
                  "model * ff | CLOCK clk earliest 353.5 latest 464.6")
    result = views_check(tmp_path, views)
    assert result.returncode == 1
    assert "FAIL func ss clk earliest: model 350.6 ps, routed 353.5 ps, more than 0.5 ps apart" in result.stdout
    assert "FAIL shift ss clk latest: model 461.6 ps, routed 464.6 ps, more than 0.5 ps apart" in result.stdout
    assert "FAIL func tt" not in result.stdout
    assert "VIEWS CHECK FAIL" in result.stdout


def test_views_check_fails_on_a_port_figure_apart(tmp_path):
    views = views_folder(tmp_path)
    edit_sessions(views, "routed * * | PORT scan_out[48] clk latest 649.0",
                  "routed * * | PORT scan_out[48] clk latest 646.9")
    result = views_check(tmp_path, views)
    assert result.returncode == 1
    assert "FAIL func ff scan_out[48] latest: model 650.0 ps, routed 646.9 ps, more than 3.0 ps apart" in result.stdout
    assert "VIEWS CHECK FAIL" in result.stdout


def test_views_check_fails_on_a_timed_held_port(tmp_path):
    views = views_folder(tmp_path)
    edit_sessions(views, "* shift * | HELD rst_n untimed",
                  "routed shift * | HELD rst_n untimed\nmodel shift * | HELD rst_n timed")
    result = views_check(tmp_path, views)
    assert result.returncode == 1
    assert "FAIL shift ss rst_n: held by the mode, but the model side times it" in result.stdout
    assert "FAIL func" not in result.stdout


def test_views_check_fails_on_a_missing_shift_model(tmp_path):
    views = views_folder(tmp_path)
    os.remove(views / "dwc_top_shift_ff.lib")
    result = views_check(tmp_path, views)
    assert result.returncode == 1
    assert "FAIL view: model shift ff: failed (exit 1)" in result.stdout
    assert "dwc_top_shift_ff.lib is missing or empty" in result.stdout


def test_views_check_fails_on_an_unreadable_line(tmp_path):
    views = views_folder(tmp_path)
    edit_sessions(views, "* * * | PORT act_tdata[0] clk setup -133.2 hold 359.1",
                  "* * * | PORT act_tdata[0] clk setup -133.2 hold")
    result = views_check(tmp_path, views)
    assert result.returncode == 1
    assert "cannot read 'PORT act_tdata[0] clk setup -133.2 hold'" in result.stdout
    assert "VIEWS CHECK FAIL" in result.stdout


def test_views_check_fails_on_unannotated_nets(tmp_path):
    views = views_folder(tmp_path)
    edit_sessions(views, "routed * * | PARASITICS 0 unannotated drivers with loads",
                  "routed * ss | PARASITICS 0 unannotated drivers with loads\n"
                  "routed * tt | PARASITICS 0 unannotated drivers with loads\n"
                  "routed * ff | PARASITICS 2 unannotated drivers with loads")
    result = views_check(tmp_path, views)
    assert result.returncode == 1
    assert "FAIL view: routed func ff" in result.stdout
    assert "2 drivers with loads have no parasitics in dwc_top.spef" in result.stdout
