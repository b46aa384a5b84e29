#!/usr/bin/env python3
# ============================================================================
# plant_revision_bit.py
# RTL copy with one revision bit on its other tie
# ============================================================================

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir, "model"))

from cie_model import REVISION_VALUE, REVISION_WIDTH, package_sizes

# the tie choice of every bit in the generate loop of cie_revision
CHOICE = re.compile(r"assign\s+revision\s*\[\s*b\s*\]\s*=\s*REVISION\s*\[\s*b\s*\]\s*\?\s*high\s*:\s*low\s*;")


def main():
    parser = argparse.ArgumentParser(description="Copies the RTL with one revision bit on its other tie.")
    parser.add_argument("--rtl", required=True, help="RTL folder to copy")
    parser.add_argument("--out", required=True, help="folder for the copy, replaced")
    parser.add_argument("--bit", type=int, required=True, help="revision bit to move")
    arguments = parser.parse_args()
    if not 0 <= arguments.bit < REVISION_WIDTH:
        sys.exit(f"plant: bit {arguments.bit} is outside the {REVISION_WIDTH}-bit revision")

    shutil.rmtree(arguments.out, ignore_errors=True)
    shutil.copytree(arguments.rtl, arguments.out)
    path = os.path.join(arguments.out, "cie_revision.sv")
    if not os.path.isfile(path):
        sys.exit(f"plant: no {path}")
    with open(path) as handle:
        text = handle.read()
    matches = CHOICE.findall(text)
    if len(matches) != 1:
        sys.exit(f"plant: {len(matches)} tie choices of the form 'assign revision[b] = REVISION[b] ? high : low;' "
                 f"in {path}, expected exactly one")

    # Bit `bit` alone takes the other tie, as a metal-only change would
    # leave it; the package keeps its value.
    planted = f"assign revision[b] = (REVISION[b] ^ (b == {arguments.bit})) ? high : low;"
    with open(path, "w") as handle:
        handle.write(CHOICE.sub(planted, text))

    # the copy's package must give the model's value
    if package_sizes(os.path.join(arguments.out, "cie_pkg.sv"))["REVISION"] != REVISION_VALUE:
        sys.exit("plant: the copy's package differs from the RTL's")
    print(f"planted bit {arguments.bit}: REVISION reads {REVISION_VALUE ^ (1 << arguments.bit):08x} "
          f"in place of {REVISION_VALUE:08x}")


if __name__ == "__main__":
    main()
