#!/usr/bin/env python3
"""Write the design description of the patched copy with paths from the project's root."""
import argparse
import json
import pathlib


def under(prefix, value):
    if isinstance(value, list):
        return [under(prefix, item) for item in value]
    if isinstance(value, str):
        return f"{prefix}/{value}"
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="the patched copy, relative to the project's root")
    parser.add_argument("out")
    parser.add_argument("--design", default="design.json", help="the grade's design description in the copy")
    args = parser.parse_args()

    prefix = args.copy.rstrip("/")
    design = json.loads(pathlib.Path(prefix, args.design).read_text())
    for key in ("files", "inc", "spec", "model"):
        design[key] = under(prefix, design[key])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = under(prefix, bench[key])
    # The bench reads its cases from the project's root unless told otherwise.
    bench["plusargs"] = [f"{entry} +cases={prefix}/tests/cases" for entry in bench["plusargs"]]
    flow = design["flow"]
    flow["config"] = under(prefix, flow["config"])
    flow["sdc"] = under(prefix, flow["sdc"])

    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
