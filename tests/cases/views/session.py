import os
import sys

# Stands in for the place-and-route tool: makes the model file check of the
# real session, then prints the lines of session.txt that match the session.
views = os.environ["VIEWS"]
side, mode, corner = os.environ["SIDE"], os.environ["MODE"], os.environ["CORNER"]
if side == "model":
    grade = os.environ["DWC_GRADE"]
    block = "dwc_top" if grade == "1125mhz" else f"dwc_top_{grade}"
    name = f"{block}_{corner}" if mode == "func" else f"{block}_{mode}_{corner}"
    path = os.path.join(views, f"{name}.lib")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"Error: views: {path} is missing or empty")
        sys.exit(1)

with open(os.path.join(views, "session.txt")) as handle:
    for line in handle:
        pattern, _, text = line.partition("|")
        if all(want in ("*", have) for want, have in zip(pattern.split(), (side, mode, corner))):
            print(text.strip())
