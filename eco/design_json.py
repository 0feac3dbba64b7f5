import json
import sys

source, folder, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return f"{folder}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
