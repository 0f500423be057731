#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_design.py
# Design description of the patched sources
# -----------------------------------------------------------------------------

import argparse
import json
import os
import sys


def moved(path, source):
    for folder in ("rtl/", "tb/"):
        if path.startswith(folder):
            return os.path.join(source, path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, arguments.source) for path in design["files"]]
    design["model"] = moved(design["model"], arguments.source)
    bench = design["bench"]
    bench["files"] = [moved(path, arguments.source) for path in bench["files"]]
    bench["inc"] = [moved(path + "/", arguments.source).rstrip("/") for path in bench["inc"]]

    missing = [path for path in design["files"] + bench["files"] + [design["model"]] if not os.path.exists(path)]
    if missing:
        print("eco_design.py: missing " + ", ".join(missing))
        return 1

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
