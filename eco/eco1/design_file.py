#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# design_file.py : sign-off design file of the patched copy
# -----------------------------------------------------------------------------
# The copy's own design file names its files inside the copy, as its flow
# reads them. The sign-off command runs from the project's root, so this one
# names the same files from there. The specification stays the project's.
import json
import pathlib
import sys

copy_root = pathlib.Path(sys.argv[1])
output = pathlib.Path(sys.argv[2])

design = json.loads((copy_root / "designs" / "uic_top.json").read_text())


def rooted(path):
    target = copy_root / path
    if not target.exists():
        sys.exit(f"design_file.py: {target} does not exist")
    return str(target)


design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design["inc"]]
design["model"] = rooted(design["model"])
bench = design["bench"]
bench["files"] = [rooted(path) for path in bench["files"]]
bench["inc"] = [rooted(path) for path in bench["inc"]]
bench["data"] = [rooted(path) for path in bench["data"]]
design["flow"]["config"] = rooted(design["flow"]["config"])
design["flow"]["sdc"] = [rooted(path) for path in design["flow"]["sdc"]]

output.write_text(json.dumps(design, indent=2) + "\n")
