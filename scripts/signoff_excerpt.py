#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py
# Sign-off excerpt for runs/ from a run's log
# ============================================================================
# usage: signoff_excerpt.py LOG BUILD RUN > runs/signoff_NAME.txt
# Keeps the check lines and the verdict of LOG, names the run by RUN on the
# first line, and writes every path under BUILD (the build folder of the
# run, often a link) as a path under build/.

import os
import re
import sys

HEADER = re.compile(r"^signoff (\S+): (\S+) \(([^)]*)\); logs in \S+$")
VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b")
ABSOLUTE = re.compile(r"(?:^|[\s(='\"])(/\w[\w.+-]*/\S*)")


def fail(message):
    sys.exit(f"signoff_excerpt: FAIL, {message}")


def main():
    if len(sys.argv) != 4:
        fail("usage: signoff_excerpt.py LOG BUILD RUN")
    log, build, run = sys.argv[1:]
    try:
        with open(log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    if not lines or not HEADER.match(lines[0]):
        fail(f"{log} does not start with sign-off's header line")
    verdicts = [number for number, line in enumerate(lines) if VERDICT.match(line)]
    if len(verdicts) != 1:
        fail(f"{log} holds {len(verdicts)} verdict lines, not one")

    # Build folder as given and as resolved, the longer first
    roots = sorted({os.path.abspath(build).rstrip("/"), os.path.realpath(build).rstrip("/")}, key=len, reverse=True)
    version, name, kind = HEADER.match(lines[0]).groups()
    excerpt = [f"signoff {version}: {name} ({kind}), {run}"]
    for line in lines[1:verdicts[0] + 1]:
        for root in roots:
            line = line.replace(root + "/", "build/")
        excerpt.append(line)

    left = [match.group(1) for line in excerpt[1:] for match in ABSOLUTE.finditer(line)]
    if left:
        fail(f"absolute paths outside {build} remain: {', '.join(sorted(set(left))[:3])}")
    print("\n".join(excerpt))


if __name__ == "__main__":
    main()
