import glob
import os
import shlex
import subprocess
import time

LEVELS = ("dwc_top", "dwc_slice")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x256")
CORNERS = ("ss", "ff")


class InputError(Exception):
    pass


def level_views(level, build, signoff_out=None, stage=None, work=None, timer=None, platform=None):
    """Netlist and SPEF per corner of one level, with a line that says where
    they came from. A whole sign-off run wins over the flow's final stage; an
    earlier stage is read only when asked, with estimated parasitics."""
    if signoff_out:
        netlist = os.path.join(signoff_out, "layout", "final.v")
        spefs = {}
        for corner in CORNERS:
            found = [path for path in glob.glob(os.path.join(signoff_out, "parasitics", "*.spef"))
                     if os.path.basename(path).lower() == f"{corner}.spef"]
            spefs[corner] = found[0] if found else os.path.join(signoff_out, "parasitics", f"{corner.upper()}.spef")
        source = f"{level}: sign-off run {signoff_out}, extracted SPEF per corner"
        estimated = False
    elif stage is None or stage == "9_final":
        netlist = os.path.join(build, level, "9_final.v")
        spef = os.path.join(build, level, "9_final.spef")
        spefs = {corner: spef for corner in CORNERS}
        source = f"{level}: flow final stage {netlist}, extracted SPEF {spef} for both corners (one rule set in the kit)"
        estimated = False
    else:
        netlist = os.path.join(build, level, f"{stage}.v")
        spef = os.path.join(work, f"{level}_{stage}_estimated.spef")
        estimate_parasitics(level, build, stage, spef, work, timer, platform)
        spefs = {corner: spef for corner in CORNERS}
        source = f"{level}: flow stage {stage}, parasitics ESTIMATED from the placement in {stage}.def"
        estimated = True
    for path in [netlist, *spefs.values()]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise InputError(f"{level}: {path} is missing or empty")
    return {"netlist": netlist, "spef": spefs, "source": source, "estimated": estimated}


def estimate_parasitics(level, build, stage, spef, work, timer, platform):
    def_file = os.path.join(build, level, f"{stage}.def")
    if not os.path.isfile(def_file):
        raise InputError(f"{level}: {def_file} is missing")
    if os.path.isfile(spef) and os.path.getmtime(spef) > os.path.getmtime(def_file):
        return
    lefs = [os.path.join(build, "dwc_slice", "dwc_slice.lef")] if level == "dwc_top" else []
    run_timer(timer, "scripts/estimate_spef.tcl", work, f"estimate_{level}_{stage}",
              {"ESTIMATE_BLOCK": level, "ESTIMATE_DEF": def_file, "ESTIMATE_SPEF": spef, "ESTIMATE_LEFS": " ".join(lefs),
               "PLATFORM_DIR": platform}, timeout=1200)
    if not os.path.isfile(spef):
        raise InputError(f"{level}: the estimate wrote no {spef}")


def write_inputs(path, views, sdc, corners, platform, out, tree_built=1, threads=4):
    lines = [
        f"set flat(platform) {{{platform}}}",
        f"set flat(threads) {threads}",
        f"set flat(corners) {{{' '.join(corners)}}}",
        f"set flat(macros) {{{' '.join(MACROS)}}}",
        f"set flat(top_netlist) {{{views['dwc_top']['netlist']}}}",
        f"set flat(slice_netlist) {{{views['dwc_slice']['netlist']}}}",
        f"set flat(slices) {{{' '.join(SLICES)}}}",
        f"set flat(sdc) {{{sdc}}}",
        f"set flat(tree_built) {tree_built}",
        f"set flat(out) {{{out}}}",
    ]
    for level in LEVELS:
        for corner in corners:
            lines.append(f"set flat(spef,{level},{corner}) {{{views[level]['spef'][corner]}}}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_timer(timer, script, work, name, environment, timeout):
    """Runs a Tcl script in the timer, its log beside the outputs. A crash, a
    time-out or a Tcl error is an InputError."""
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, f"{name}.log")
    command = shlex.split(timer) + [script]
    start = time.time()
    with open(log, "w") as handle:
        try:
            run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                 env={**os.environ, **environment})
        except subprocess.TimeoutExpired:
            raise InputError(f"{name}: the timer ran past {timeout} s, log {log}")
    seconds = time.time() - start
    with open(log) as handle:
        text = handle.read()
    if run.returncode != 0 or "\nError" in text or text.startswith("Error"):
        tail = "\n".join(text.splitlines()[-8:])
        raise InputError(f"{name}: the timer failed (exit {run.returncode}), log {log}\n{tail}")
    return text, seconds
