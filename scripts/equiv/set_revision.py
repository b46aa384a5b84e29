#!/usr/bin/env python3
# ============================================================================
# set_revision.py
# Sets REVISION in a copy of the package
# ============================================================================
"""usage: set_revision.py PACKAGE HEX6

Rewrites the one REVISION localparam of PACKAGE to the six hex digits given
and prints the old and new values. A package without exactly one REVISION
line, or a value that is not six hex digits, fails."""

import re
import sys

PATTERN = re.compile(r"(localparam logic \[23:0\] REVISION = )24'h([0-9a-fA-F_]+);")


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    path, value = sys.argv[1], sys.argv[2]
    if not re.fullmatch(r"[0-9a-fA-F]{6}", value):
        print(f"set_revision: FAIL, '{value}' is not six hex digits")
        return 1
    try:
        text = open(path).read()
    except OSError as error:
        print(f"set_revision: FAIL, {error}")
        return 1
    found = PATTERN.findall(text)
    if len(found) != 1:
        print(f"set_revision: FAIL, {len(found)} REVISION lines in {path}")
        return 1
    old = found[0][1].replace("_", "")
    text = PATTERN.sub(lambda match: f"{match.group(1)}24'h{value[0:2]}_{value[2:4]}_{value[4:6]};", text)
    open(path, "w").write(text)
    print(f"set_revision: {path} REVISION {old} to {value.lower()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
