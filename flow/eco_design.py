import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="the level's design file")
parser.add_argument("--rtl", required=True, help="the ECO's copy of rtl/")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


# Every RTL file is read from the copy, and the bench and models stay where
# they are.
def moved(paths):
    result = []
    for path in paths:
        if path.startswith("rtl/"):
            path = os.path.join(args.rtl, path[len("rtl/"):])
            if not os.path.isfile(path):
                sys.exit(f"{path} is missing from the copy")
        result.append(path)
    return result


design["files"] = moved(design["files"])
design["bench"]["files"] = moved(design["bench"]["files"])

os.makedirs(os.path.dirname(args.out), exist_ok=True)
with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
