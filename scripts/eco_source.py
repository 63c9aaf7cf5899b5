#!/usr/bin/env python3
"""Copies the project's sources to a folder under build/ and applies an ECO's patches to the copy.

The patches apply in the order of the ECO folder's series file. The copy's design description
is written beside it with every path under the copy, and with the copy's case folder given to
every bench run, so that sign-off can run the patched RTL and bench from the project's root.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys

SOURCES = ["rtl", "model", "tb", "tests", "designs", "doc"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--eco", required=True, help="the ECO's folder, with its series file")
    parser.add_argument("--out", required=True, help="the copy")
    parser.add_argument("--design", required=True, help="the design description to rewrite, as in the copy")
    parser.add_argument("--design-out", required=True)
    parser.add_argument("--only", nargs="*", help="apply only these patches of the series")
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for name in SOURCES:
        shutil.copytree(name, os.path.join(args.out, name))

    with open(os.path.join(args.eco, "series")) as handle:
        series = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    for name in series:
        if args.only is not None and name not in args.only:
            continue
        path = os.path.join(args.eco, name)
        status = subprocess.call(["patch", "-p1", "-s", "-f", "--no-backup-if-mismatch", "-d", args.out, "-i",
                                  os.path.abspath(path)])
        if status != 0:
            print("eco_source: %s did not apply (exit %d)" % (path, status))
            return 1
        print("eco_source: applied %s" % path)

    with open(os.path.join(args.out, args.design)) as handle:
        design = json.load(handle)
    prefix = args.out.rstrip("/") + "/"
    design["files"] = [prefix + path for path in design["files"]]
    design["inc"] = [prefix + path for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [prefix + path for path in bench["files"]]
    bench["inc"] = [prefix + path for path in bench["inc"]]
    bench["data"] = [prefix + path for path in bench["data"]]
    bench["plusargs"] = ["%s +cases=%stests/cases/" % (plusargs, prefix) for plusargs in bench["plusargs"]]
    design["spec"] = prefix + design["spec"]
    design["model"] = prefix + design["model"]
    with open(args.design_out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
