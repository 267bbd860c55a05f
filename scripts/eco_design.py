# Design description of the patched copy

import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


# Name a file of the copy from the project's root
def moved(name):
    return f"{prefix}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design.get("inc") or []]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench.get("inc") or []]
bench["data"] = [moved(name) for name in bench.get("data") or []]
bench["plusargs"] = [f"{entry} +case_dir={prefix}/tests/cases" for entry in bench["plusargs"]]
design["model"] = moved(design["model"])
with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
