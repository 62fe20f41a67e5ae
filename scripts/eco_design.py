#!/usr/bin/env python3
# ==========================================================================
# eco_design.py: design description of the ECO's patched sources
# ==========================================================================
"""Prints design.json with its RTL, bench and model paths moved into the
folder of the patched copy.

    eco_design.py design.json SOURCE_FOLDER > SOURCE_FOLDER/design.json
"""

import json
import os
import sys


def main():
    path, folder = sys.argv[1], sys.argv[2]
    design = json.load(open(path))

    def moved(name):
        target = os.path.join(folder, name)
        if not os.path.exists(target):
            sys.exit(f"eco_design: {target} is missing from the patched copy")
        return target

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
