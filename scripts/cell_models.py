#!/usr/bin/env python3
import argparse
import os
import re
import sys

# The kit models only the RVT cells. LVT and SLVT cells have the same function, so their
# models are copies under the other suffixes.
FLAVORS = ("L", "SL")
MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="ASAP7 cell models for gate-level simulation")
    parser.add_argument("--output", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    parts = []
    copies = []
    count = 0
    for name in MODEL_FILES:
        path = os.path.join(args.kit, name)
        if not os.path.isfile(path):
            sys.exit(f"cell_models: {path} is missing")
        text = open(path).read()
        parts.append(text)
        for match in MODULE.finditer(text):
            count += 1
            for flavor in FLAVORS:
                body = match.group(0).replace(f"{match.group(1)}_ASAP7_75t_R", f"{match.group(1)}_ASAP7_75t_{flavor}", 1)
                copies.append(f"`timescale 1ns/10ps\n`celldefine\n{body}\n`endcelldefine\n")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write("\n".join(parts))
        out.write("\n")
        out.write("\n".join(copies))
    print(f"cell_models: {count} cells in {len(FLAVORS) + 1} flavors, {args.output}")


if __name__ == "__main__":
    main()
