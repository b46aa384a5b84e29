#!/usr/bin/env python3
# ============================================================================
# strict_deck.py
# Stricter antenna deck from the kit's antenna.drc
# ============================================================================
"""usage: strict_deck.py KIT_DECK OUT_DECK

The kit's deck decides once, on the whole connected net, whether a diode
protects it, so a driver that only a higher metal joins still counts.
The copy counts each layer's area only while no diffusion is joined
through that layer or a lower one, and judges every net against the
limits without a diode."""

import os
import re
import sys

DIODE_AREA = "0.16"

# Each edit gives a pattern, its replacement and the number of matches
# that the kit's deck must hold. A deck of another shape stops the build.
EDITS = [
    ("diode flag",
     re.escape(f"area(d) > {DIODE_AREA} ? 1 : 0"),
     "0",
     1),
    ("diode on each layer",
     re.escape("{ var => eval(layer.to_s) }"),
     "{ 'd' => diode, var => eval(layer.to_s) }",
     1),
    ("layer area once protected",
     re.escape("area(#{var}) / area"),
     f"(area(d) > {DIODE_AREA} ? 0 : area(#{{var}})) / area",
     1),
]


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    kit_deck, out_deck = sys.argv[1:]

    try:
        text = open(kit_deck).read()
    except OSError as error:
        print(f"strict_deck: FAIL, {error}")
        return 1

    for label, pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != expected:
            print(f"strict_deck: FAIL, {label}: {count} matches in {kit_deck}, {expected} expected")
            return 1

    # The deck finds its rule values beside itself, and the copy lives
    # elsewhere, so it is pointed back at the kit's folder.
    kit_dir = os.path.dirname(os.path.realpath(kit_deck))
    text, count = re.subn(r"^(\s*)script_dir = .*$", lambda match: f"{match.group(1)}script_dir = '{kit_dir}'",
                          text, flags=re.M)
    if count != 1:
        print(f"strict_deck: FAIL, script_dir: {count} matches in {kit_deck}, 1 expected")
        return 1

    with open(out_deck, "w") as deck:
        deck.write(text)
    print(f"strict_deck: wrote {out_deck}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
