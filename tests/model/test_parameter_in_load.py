#!/usr/bin/env python3
# ============================================================================
# test_parameter_in_load.py
# The model refuses every parameter write taken in LOAD
# ============================================================================

import argparse
import os
import random
import sys

parser = argparse.ArgumentParser(description="Runs the reference model on cases that write parameters around LOAD.")
parser.add_argument("root", nargs="?", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."),
                    help="tree whose model/ is tested (default: this repository)")
arguments = parser.parse_args()
sys.path.insert(0, os.path.join(os.path.abspath(arguments.root), "model"))

from case_files import Pattern  # noqa: E402
from cie_model import (ABORT, CONTROL, DRIFT, DROPS, EPOCHS, FINISH, NAV_WORDS, PARAMETERS,  # noqa: E402
                       SAMPLES_PER_EPOCH, SPACING, SPE, START, STATUS, bitptr_address, doppler_address,
                       nav_address, rate_address)
from make_cases import COMMAND_WINDOW, Run, grid_epoch, nav_writes, parameters, Signal  # noqa: E402

REFUSED = 1 << 12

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


def fields(line):
    kind, cycle, address, low, high, mask = line.split("_")
    return int(address, 16), int(low, 16), int(high, 16), int(mask, 16)


def status_expected(case):
    """STATUS value that the case's status program expects after the drain."""
    for line in case.status:
        address, low, high, _ = fields(line)
        if address == STATUS:
            return low if low == high else None
    return None


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Every nav word is written, so that any bit pointer finds its words.

def begin():
    run = Run("parameters")
    generator = random.Random(5)
    setup = nav_writes(generator, range(NAV_WORDS)) + parameters(generator, 3, SAMPLES_PER_EPOCH)
    signal = Signal(6)
    stream = grid_epoch(Pattern().drive(None, 200), signal, 0)
    grid_epoch(stream, signal, 1)
    grid_epoch(stream, signal, 2)
    return run, setup, stream


def attempt(build):
    """The run after `build` has added its case, and the error that the
    model raised, if any."""
    run, setup, stream = begin()
    try:
        case = build(run, setup, stream)
    except Exception as error:  # the old model raises more than ValueError
        return run, None, f"{type(error).__name__}: {error}"
    return run, case, None


KINDS = [("EPOCHS", EPOCHS), ("SPE", SPE), ("SPACING", SPACING), ("DRIFT", DRIFT),
         ("DOPPLER(13)", doppler_address(13)), ("RATE(6)", rate_address(6)), ("BITPTR(19)", bitptr_address(19))]


def new_value(run, address):
    mask, _ = PARAMETERS[address]
    return (run.registers.values[address] ^ 0x5A5A5A5A) & mask


def written_data(address):
    run, setup, _ = begin()
    for _, target, data in setup:
        run.registers.write(target, data)
    return new_value(run, address)


def expect_refused(name, address, build):
    data = written_data(address)
    run, case, error = attempt(lambda run, setup, stream: build(run, setup, stream, ("write", address, data)))
    baseline_run, baseline, _ = attempt(lambda run, setup, stream: build(run, setup, stream, None))
    if error is not None:
        verdict(False, f"{name}: {error}")
        return
    problems = []
    if run.registers.values[address] != baseline_run.registers.values[address]:
        problems.append(f"stored as {run.registers.values[address]:#x}")
    if not getattr(run.registers, "refused", False):
        problems.append("no refused-write flag")
    if case.stream is not None:
        if case.model.words() != baseline.model.words() or case.model.drops != baseline.model.drops \
                or case.model.first_edge != baseline.model.first_edge:
            problems.append("the integration differs from one without the write")
        status = status_expected(case)
        if status is None or not status & REFUSED:
            problems.append(f"STATUS after the drain expected as {status}")
    verdict(not problems, f"{name} is refused" if not problems else f"{name}: {', '.join(problems)}")


def expect_stored(name, address, build):
    data = written_data(address)
    run, case, error = attempt(lambda run, setup, stream: build(run, setup, stream, ("write", address, data)))
    if error is not None:
        verdict(False, f"{name}: {error}")
        return
    problems = []
    if run.registers.values[address] != data:
        problems.append(f"holds {run.registers.values[address]:#x}, written {data:#x}")
    if getattr(run.registers, "refused", True):
        problems.append("refused-write flag set or missing")
    verdict(not problems, f"{name} is stored" if not problems else f"{name}: {', '.join(problems)}")


def expect_no_outcome(name, address, build):
    data = written_data(address)
    _, _, error = attempt(lambda run, setup, stream: build(run, setup, stream, ("write", address, data)))
    good = error is not None and error.startswith("ValueError") and "may" in error
    verdict(good, f"{name} has no outcome: {error}" if good else f"{name}: {error or 'given an outcome'}")


def after_start(run, setup, stream, write):
    return run.case("after START", setup, stream, after_start=[write] if write else [])


def between_start_and_abort(run, setup, stream, write):
    return run.case("between START and ABORT",
                    setup + [("write", CONTROL, START)] + ([write] if write else []) + [("write", CONTROL, ABORT)])


def in_idle(run, setup, stream, write):
    return run.case("in IDLE", setup + ([write] if write else []), stream)


def in_armed(run, setup, stream, write):
    return run.case("in ARMED", setup, stream, actions=[(5, write)] if write else [])


def after_load_in_setup(run, setup, stream, write):
    reads = [("read", EPOCHS)] * 8
    return run.case("after LOAD", setup, stream, after_start=reads + ([write] if write else []))


def second_after_start(run, setup, stream, write):
    return run.case("second after START", setup, stream, after_start=[("read", DRIFT)] + [write])


START_CYCLE = 60


def action_may_meet_load(run, setup, stream, write):
    return run.case("action in LOAD", setup, stream, start=START_CYCLE, actions=[(START_CYCLE + 20, write)])


def action_before_start(run, setup, stream, write):
    return run.case("before START", setup, stream, start=START_CYCLE,
                    actions=[(START_CYCLE - COMMAND_WINDOW[1] - 1, write)])


def after_abort_in_load(run, setup, stream, write):
    return run.case("after ABORT in LOAD",
                    setup + [("write", CONTROL, START), ("write", CONTROL, ABORT)] + ([write] if write else []))


# ----------------------------------------------------------------------------
# Writes that LOAD takes
# ----------------------------------------------------------------------------
for name, address in KINDS:
    expect_refused(f"{name} written right after START in the setup", address, after_start)
    expect_refused(f"{name} written between START and ABORT in a register program", address,
                   between_start_and_abort)

# ----------------------------------------------------------------------------
# Writes outside LOAD
# ----------------------------------------------------------------------------
for name, address in KINDS:
    expect_stored(f"{name} written in the setup ahead of START", address, in_idle)
    expect_stored(f"{name} written among the actions once the stream runs in ARMED", address, in_armed)
    expect_stored(f"{name} written eight accesses after START", address, after_load_in_setup)
    expect_stored(f"{name} written among the actions before START can be taken", address, action_before_start)
    expect_stored(f"{name} written after ABORT in LOAD", address, after_abort_in_load)

# ----------------------------------------------------------------------------
# Writes that may land on either side of LOAD's end
# ----------------------------------------------------------------------------
for name, address in KINDS:
    expect_no_outcome(f"{name} written second after START", address, second_after_start)
    expect_no_outcome(f"{name} written among the actions while START may be in LOAD", address,
                      action_may_meet_load)

# ----------------------------------------------------------------------------
# Flag
# ----------------------------------------------------------------------------
# Cleared by the next START, kept through CLEAR, cleared by rst_core_n
write = ("write", SPACING, 0x13579BDF)
run, case, error = attempt(lambda run, setup, stream: between_start_and_abort(run, setup, stream, write))
if error is None:
    later = run.case("STATUS in IDLE", [("read", STATUS)])
    kept = fields(later.setup[0])[1] & REFUSED
    verdict(kept != 0, f"the flag is {'kept' if kept else 'lost'} through CLEAR into IDLE")
    again = run.case("next integration", [], grid_epoch(Pattern(), Signal(7), 0))
    cleared = status_expected(again)
    verdict(cleared is not None and not cleared & REFUSED,
            f"the next START clears the flag (STATUS {cleared})")
else:
    verdict(False, f"flag through CLEAR: {error}")

run, case, error = attempt(lambda run, setup, stream: run.case(
    "reset in RUN", setup, stream, after_start=[write], core_reset=(600, 1000, 75000)))
if error is None:
    status = fields(case.status[0])[1]
    verdict(fields(case.status[0])[0] == STATUS and not status & REFUSED,
            f"rst_core_n clears the flag (STATUS {status:#x})")
else:
    verdict(False, f"flag at rst_core_n: {error}")

# Writes right after START that no parameter takes
for name, operation in (("NAV", ("write", nav_address(3), 0x01234567)), ("DROPS", ("write", DROPS, 0xFFFF)),
                        ("FINISH", ("write", CONTROL, FINISH))):
    run, case, error = attempt(lambda run, setup, stream: run.case("other", setup, stream, after_start=[operation]))
    refused = None if error else getattr(run.registers, "refused", None)
    verdict(error is None and refused is False,
            f"{name} right after START sets no flag" if error is None and refused is False
            else f"{name} right after START: {error or f'flag {refused}'}")

print(f"test_parameter_in_load: {passed} passed, {failed} failed")
sys.exit(0 if failed == 0 and passed > 0 else 1)
