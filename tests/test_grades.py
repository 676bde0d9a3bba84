import os
import re
import shutil
import subprocess
import sys

import pytest


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIODS = {"1125mhz": 888, "1250mhz": 800}
GRADED = ("dwc_slice.func.sdc", "dwc_top.func.sdc", "dwc_top.shift.sdc")


# DESIGN DESCRIPTIONS
def grade_designs(folder):
    result = subprocess.run([sys.executable, "scripts/grade_designs.py", "--check"], cwd=folder,
                            capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def designs_copy(tmp_path):
    shutil.copytree(os.path.join(ROOT, "designs"), tmp_path / "designs")
    (tmp_path / "scripts").mkdir()
    shutil.copy(os.path.join(ROOT, "scripts", "grade_designs.py"), tmp_path / "scripts")
    return tmp_path


def test_grade_designs_match_the_tree():
    result = grade_designs(ROOT)
    assert result.returncode == 0
    assert "GRADE DESIGNS PASS" in result.stdout


def test_grade_designs_match_a_copy(tmp_path):
    result = grade_designs(designs_copy(tmp_path))
    assert result.returncode == 0
    assert "GRADE DESIGNS PASS" in result.stdout


def test_grade_designs_fail_on_an_edited_description(tmp_path):
    folder = designs_copy(tmp_path)
    design = folder / "designs" / "dwc_top_1250mhz.json"
    text = design.read_text()
    assert '"target_ns": 0.8' in text
    design.write_text(text.replace('"target_ns": 0.8', '"target_ns": 0.85', 1))
    result = grade_designs(folder)
    assert result.returncode == 1
    assert "FAIL designs/dwc_top_1250mhz.json differs from what scripts/grade_designs.py writes" in result.stdout
    assert "dwc_slice_1250mhz.json" not in result.stdout
    assert "GRADE DESIGNS FAIL" in result.stdout


# CONSTRAINTS
# Each graded file is read by plain Tcl with stand-ins for the SDC commands.
# Object queries return their pattern, the clock arrival helpers of sign-off
# give the plain clock, and the commands whose figures depend on the grade
# print them.
READER = r"""
proc record {args} { puts [join $args " "] }
proc create_clock {args} {
  record CLOCK [dict get [lrange $args 0 end-1] -name] [dict get [lrange $args 0 end-1] -period]
}
proc set_max_delay {value args} { record MAX_DELAY $value }
proc delay_of {kind arguments} {
  set at [lsearch -exact $arguments -max]
  if {$at >= 0} { record $kind [lindex $arguments $at+1] [lindex $arguments end] }
}
proc set_input_delay {args} { delay_of INPUT $args }
proc set_output_delay {args} { delay_of OUTPUT $args }
foreach name {set_clock_uncertainty set_timing_derate set_case_analysis set_disable_timing
              set_driving_cell set_load set_false_path} {
  proc $name {args} {}
}
foreach name {get_ports get_clocks get_lib_cells} {
  proc $name {patterns} { return $patterns }
}
proc all_inputs {} { return all_inputs }
proc all_outputs {} { return all_outputs }
proc at_mean_arrival {clock} { return [list -clock $clock] }

rename source tcl_source
proc source {path} {
  if {$path ne "/opt/signoff/sdc.tcl"} { error "reader: unexpected source of $path" }
}

lassign $argv constraints global_grade
if {$global_grade ne ""} { set ::DWC_GRADE $global_grade }
if {[catch {tcl_source $constraints} message]} {
  puts "ERROR $message"
  exit 1
}
puts DONE
"""


@pytest.fixture(scope="module")
def reader(tmp_path_factory):
    assert shutil.which("tclsh"), "no tclsh on the path"
    path = tmp_path_factory.mktemp("reader") / "reader.tcl"
    path.write_text(READER)
    return path


def read_constraints(reader, name, environment_grade=None, global_grade=""):
    environment = {key: value for key, value in os.environ.items() if key != "DWC_GRADE"}
    if environment_grade is not None:
        environment["DWC_GRADE"] = environment_grade
    result = subprocess.run(["tclsh", str(reader), os.path.join(ROOT, "constraints", name), global_grade],
                            env=environment, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def clock_periods(text):
    return {name: float(period) for name, period in re.findall(r"^CLOCK (\S+) (\S+)$", text, re.M)}


def max_delays(text, kind, port):
    return {float(value) for value, ports in re.findall(rf"^{kind} (\S+) (.*)$", text, re.M)
            if port in ports.replace("{", "").replace("}", "").split()}


@pytest.mark.parametrize("name", GRADED)
def test_constraints_stop_without_a_grade(reader, name):
    result = read_constraints(reader, name)
    assert result.returncode == 1
    assert "ERROR constraints: DWC_GRADE must be set once, to 1125mhz or 1250mhz, not ''" in result.stdout
    assert "CLOCK" not in result.stdout


@pytest.mark.parametrize("name", GRADED)
def test_constraints_stop_on_an_unknown_grade(reader, name):
    result = read_constraints(reader, name, "1000mhz")
    assert result.returncode == 1
    assert "ERROR constraints: DWC_GRADE is '1000mhz', not 1125mhz or 1250mhz" in result.stdout
    assert "CLOCK" not in result.stdout


@pytest.mark.parametrize("name", GRADED)
def test_constraints_stop_on_two_grades(reader, name):
    result = read_constraints(reader, name, "1125mhz", "1250mhz")
    assert result.returncode == 1
    assert "ERROR constraints: DWC_GRADE must be set once" in result.stdout


@pytest.mark.parametrize("grade", sorted(PERIODS))
@pytest.mark.parametrize("name", ("dwc_slice.func.sdc", "dwc_top.func.sdc"))
def test_functional_constraints_take_the_grades_period(reader, name, grade):
    result = read_constraints(reader, name, grade)
    assert result.returncode == 0
    assert "DONE" in result.stdout
    assert clock_periods(result.stdout)["clk"] == PERIODS[grade]


@pytest.mark.parametrize("grade", sorted(PERIODS))
def test_functional_constraints_read_a_tcl_grade(reader, grade):
    result = read_constraints(reader, "dwc_top.func.sdc", global_grade=grade)
    assert result.returncode == 0
    assert clock_periods(result.stdout)["clk"] == PERIODS[grade]


@pytest.mark.parametrize("grade", sorted(PERIODS))
def test_top_constraints_scale_the_grades_bounds(reader, grade):
    period = PERIODS[grade]
    result = read_constraints(reader, "dwc_top.func.sdc", grade)
    assert result.returncode == 0
    assert clock_periods(result.stdout) == {"clk": period, "ring_clk": 5000}
    assert set(map(float, re.findall(r"^MAX_DELAY (\S+)$", result.stdout, re.M))) == {period}
    test_delay = {"1125mhz": 356, "1250mhz": 320}[grade]
    assert max_delays(result.stdout, "INPUT", "scan_en") == {test_delay}
    assert max_delays(result.stdout, "OUTPUT", "scan_out[0]") == {test_delay}
    assert max_delays(result.stdout, "INPUT", "act_tvalid") == {400}
    assert max_delays(result.stdout, "OUTPUT", "res_tvalid") == {445}
    assert max_delays(result.stdout, "INPUT", "fab_s_valid") == {440}


@pytest.mark.parametrize("grade", sorted(PERIODS))
def test_shift_constraints_bound_crossings_by_the_grades_period(reader, grade):
    result = read_constraints(reader, "dwc_top.shift.sdc", grade)
    assert result.returncode == 0
    assert clock_periods(result.stdout)["clk"] == 10000
    assert set(map(float, re.findall(r"^MAX_DELAY (\S+)$", result.stdout, re.M))) == {PERIODS[grade]}
