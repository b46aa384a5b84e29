#!/usr/bin/env python3
# ============================================================================
# test_bitptr_in_load.py
# The model refuses a BITPTR write during LOAD
# ============================================================================

import argparse
import os
import random
import sys

parser = argparse.ArgumentParser(description="Runs the reference model on cases that write BITPTR around LOAD.")
parser.add_argument("root", nargs="?", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."),
                    help="tree whose model/ is tested (default: this repository)")
arguments = parser.parse_args()
sys.path.insert(0, os.path.join(os.path.abspath(arguments.root), "model"))

from case_files import Pattern  # noqa: E402
from cie_model import ABORT, CONTROL, SAMPLES_PER_EPOCH, START, bitptr_address  # noqa: E402
from make_cases import COMMAND_WINDOW, Run, full_setup, grid_epoch, Signal  # noqa: E402

passed = 0
failed = 0


def verdict(good, text):
    global passed, failed
    if good:
        passed += 1
        print(f"PASS {text}")
    else:
        failed += 1
        print(f"FAIL {text}")


def attempt(build):
    """The model's refusal of the case that `build` adds, or None."""
    run = Run("bitptr")
    generator = random.Random(5)
    signal = Signal(6)
    setup = full_setup(generator, 1, SAMPLES_PER_EPOCH)
    stream = grid_epoch(Pattern().drive(None, 200), signal, 0)
    try:
        build(run, setup, stream)
    except ValueError as error:
        return str(error)
    return None


def expect_refusal(name, build):
    refusal = attempt(build)
    if refusal is not None and refusal.startswith("BITPTR(7) written during LOAD"):
        verdict(True, f"{name} is refused: {refusal}")
    else:
        verdict(False, f"{name}: {refusal or 'accepted'}")


def expect_acceptance(name, build):
    refusal = attempt(build)
    verdict(refusal is None, f"{name} is {'accepted' if refusal is None else 'refused: ' + refusal}")


write = ("write", bitptr_address(7), (3 << 16) | 100)
start = 60

# ----------------------------------------------------------------------------
# Writes that LOAD may meet
# ----------------------------------------------------------------------------
expect_refusal("BITPTR written right after START in the setup",
               lambda run, setup, stream: run.case("after START", setup, stream, after_start=[write]))
expect_refusal("BITPTR written between START and ABORT in a register program",
               lambda run, setup, stream: run.case("between START and ABORT",
                                                   setup + [("write", CONTROL, START), write,
                                                            ("write", CONTROL, ABORT)]))
expect_refusal("BITPTR written among the actions while START may be in LOAD",
               lambda run, setup, stream: run.case("action in LOAD", setup, stream, start=start,
                                                   actions=[(start + 20, write)]))

# ----------------------------------------------------------------------------
# Writes in IDLE or in ARMED
# ----------------------------------------------------------------------------
expect_acceptance("BITPTR written in the setup ahead of START",
                  lambda run, setup, stream: run.case("in IDLE", setup + [write], stream))
expect_acceptance("BITPTR written among the actions once the stream runs in ARMED",
                  lambda run, setup, stream: run.case("in ARMED", setup, stream, actions=[(5, write)]))
expect_acceptance("BITPTR written among the actions before START can be taken",
                  lambda run, setup, stream: run.case("before START", setup, stream, start=start,
                                                      actions=[(start - COMMAND_WINDOW[1] - 1, write)]))

print(f"test_bitptr_in_load: {passed} passed, {failed} failed")
sys.exit(0 if failed == 0 and passed > 0 else 1)
