#!/usr/bin/env python3
# ------------------------------------------------------------
# design_file.py : a design file whose RTL is the mended copy
# ------------------------------------------------------------
"""Write a copy of a design file with each RTL file taken from RTL_DIR.

The design file names its RTL files by path; the copy names the file of
the same base name in RTL_DIR, which must exist. Bench, model and cases
stay as the original gives them. Exit 1 on a file that RTL_DIR lacks.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design file to copy")
    parser.add_argument("rtl_dir", help="folder of the mended RTL")
    parser.add_argument("out", help="design file to write")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    files = []
    for path in design["files"]:
        mended = os.path.join(args.rtl_dir, os.path.basename(path))
        if not os.path.isfile(mended):
            print(f"design_file: {mended} does not exist", file=sys.stderr)
            return 1
        files.append(mended)
    design["files"] = files
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    text = json.dumps(design, indent=2) + "\n"
    if os.path.exists(args.out) and open(args.out).read() == text:
        return 0
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
