import json
import sys

# design.json for the patched copy: RTL and bench files from the copy, the
# rest (cases, documents, macros) from the project
design = json.load(open(sys.argv[1]))
source = sys.argv[2]


def moved(path):
    return f"{source}/{path}" if path.startswith(("rtl/", "tb/")) or path == "tb" else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"] or []]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"] or []]
json.dump(design, sys.stdout, indent=2)
print()
