# ============================================================================
# interval_design.py : design.json of the patched release 1.1 copy
# ============================================================================

import json
import os
import sys

COPIED = ("rtl", "model", "tb", "tests")


def into_copy(path, copy, key):
    if os.path.isabs(path) or path.split("/", 1)[0] not in COPIED:
        raise SystemExit(f"interval_design: FAIL {key} entry {path} lies outside the copied folders")
    moved = f"{copy}/{path}"
    if not os.path.exists(moved):
        raise SystemExit(f"interval_design: FAIL {key} entry {moved} is missing from the copy")
    return moved


if len(sys.argv) != 3:
    raise SystemExit("usage: interval_design.py FROZEN_DESIGN.json COPY")
frozen_path, copy = sys.argv[1], sys.argv[2].rstrip("/")
with open(frozen_path) as handle:
    design = json.load(handle)
bench = design["bench"]
cases = f"{copy}/tests/cases"

# sources and bench in the copy
design["files"] = [into_copy(path, copy, "files") for path in design["files"]]
design["inc"] = [into_copy(path, copy, "inc") for path in design["inc"]]
design["model"] = into_copy(design["model"], copy, "model")
bench["files"] = [into_copy(path, copy, "bench files") for path in bench["files"]]
bench["inc"] = [into_copy(path, copy, "bench inc") for path in bench["inc"]]
bench["data"] = [cases]
bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

# A module that the patch adds under rtl/ would be left out of synthesis and
# the bench without a word, so every RTL file of the copy must be listed.
listed = set(design["files"])
unlisted = sorted(f"{copy}/rtl/{name}" for name in os.listdir(f"{copy}/rtl")
                  if name.endswith((".sv", ".v")) and f"{copy}/rtl/{name}" not in listed)
if unlisted:
    raise SystemExit(f"interval_design: FAIL RTL of the copy that design.json does not list: {', '.join(unlisted)}")
if not os.path.isdir(cases) or not any(name.endswith(".stim") for name in os.listdir(cases)):
    raise SystemExit(f"interval_design: FAIL {cases} holds no generated case")

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
