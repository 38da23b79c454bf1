#!/usr/bin/env python3
"""Point the patched design.json of the ECO tree at the tree's own sources.

The RTL, bench, case and model paths move under the tree, and each bench run is pointed at
the tree's cases; the documents, the flow and the constraints are the project's own and stay
where they are.
"""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--tree", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))

    def moved(path):
        return os.path.join(args.tree, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
    design["model"] = moved(design["model"])

    # The bench reads its cases from tests/cases unless told otherwise, so each run names the tree's
    cases = moved("tests/cases")
    design["bench"]["plusargs"] = [f"{entry} +cases={cases}" for entry in design["bench"]["plusargs"]]
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
