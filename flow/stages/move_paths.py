import json
import sys

# design.json names its files from the project's root, so a patched copy's paths are moved into the copy
root = sys.argv[1]
design = json.load(open(root + "/design.json"))


def move(paths):
    return [root + "/" + path for path in paths]


design["files"] = move(design["files"])
design["bench"]["files"] = move(design["bench"]["files"])
design["bench"]["inc"] = move(design["bench"]["inc"])
design["flow"]["sdc"] = move(design["flow"]["sdc"])
json.dump(design, open(root + "/design.json", "w"), indent=2)
