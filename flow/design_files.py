# RTL file list from design.json
import json
import pathlib
import sys

root = pathlib.Path(sys.argv[1])
relative = "--relative" in sys.argv[2:]
design = json.loads((root / "design.json").read_text())
missing = [name for name in design["files"] if not (root / name).is_file()]
if missing:
    sys.exit("design.json names missing files: " + " ".join(missing))
if relative:
    print(" ".join(design["files"]))
else:
    print(" ".join(str(root / name) for name in design["files"]))
