#!/usr/bin/env python3
# ============================================================================
# judge_flat.py
# Flat timing and clock figures against their limits
# ============================================================================
"""usage: judge_flat.py --insertion NS --pin NS --skew NS --offset LOW HIGH [--offset-slow LOW HIGH] FIGURES...

Each FIGURES file is one mode and corner of flat_timing.tcl. Setup and hold
slack must not be negative, the clk_core insertion at the registers and at
the partitions' clock pins and the skew stay within their limits, and each
strip's capture flops are clocked between LOW and HIGH after the strip, at
the slow corner between the --offset-slow bounds where they are given. No
buffer may stand between a strip's A_DOUT pins and its capture flops. A
file or figure that is missing fails."""

import argparse
import sys

from verdicts import Verdicts


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            if line.startswith("strip_offset "):
                _, strip, low, high, count = line.split()
                figures.setdefault("strips", {})[strip] = (float(low), float(high), int(count))
            elif line.startswith("strip_buffers "):
                _, strip, count = line.split()
                figures.setdefault("buffers", {})[strip] = int(count)
            else:
                name, value = line.split(None, 1)
                figures[name] = value.strip()
    return figures


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--insertion", type=float, required=True)
    parser.add_argument("--pin", type=float, required=True)
    parser.add_argument("--skew", type=float, required=True)
    parser.add_argument("--offset", type=float, nargs=2, required=True)
    parser.add_argument("--offset-slow", type=float, nargs=2)
    parser.add_argument("figures", nargs="+")
    options = parser.parse_args()

    verdicts = Verdicts()
    judge = verdicts.judge

    for path in options.figures:
        try:
            figures = read_figures(path)
            label = f"{figures['mode']}/{figures['corner']}"
            setup = float(figures["setup_slack_ns"])
            hold = float(figures["hold_slack_ns"])
            insertion = float(figures["clock_insertion_ns"])
            pin = float(figures["partition_pin_ns"])
            skew = float(figures["clock_skew_ns"])
            strips = figures["strips"]
            buffers = figures["buffers"]
        except (OSError, KeyError, ValueError) as error:
            judge(False, path, f"no figures ({error!r})")
            continue

        judge(setup >= 0, f"setup {label}", f"{setup:.3f} ns, TNS {figures.get('setup_tns_ns')} ns")
        judge(hold >= 0, f"hold {label}", f"{hold:.3f} ns, TNS {figures.get('hold_tns_ns')} ns")
        judge(insertion <= options.insertion, f"insertion {label}",
              f"{insertion:.3f} ns (at most {options.insertion}) at {figures.get('clock_latest')}")
        judge(pin <= options.pin, f"partition pin {label}", f"{pin:.3f} ns (at most {options.pin})")
        judge(skew <= options.skew, f"skew {label}",
              f"{skew:.3f} ns (at most {options.skew}) over {figures.get('clock_sinks')} clock pins, "
              f"{figures.get('clock_earliest')} to {figures.get('clock_latest')}")
        low, high = options.offset_slow if options.offset_slow and figures["corner"] == "slow" else options.offset
        outside = {strip: span for strip, span in strips.items() if span[0] < low or span[1] > high}
        judge(len(strips) == 16 and not outside, f"strip offset {label}",
              f"{len(strips)} strips, {len(outside)} outside {low} to {high} ns"
              + "".join(f"; {strip} {span[0]:.3f} to {span[1]:.3f}" for strip, span in sorted(outside.items())))
        buffered = {strip: count for strip, count in buffers.items() if count}
        judge(len(buffers) == 16 and not buffered, f"strip read buffers {label}",
              f"{len(buffers)} strips, {sum(buffered.values())} buffers on A_DOUT nets"
              + "".join(f"; {strip} {count}" for strip, count in sorted(buffered.items())))

    return verdicts.close("flat-timing")


if __name__ == "__main__":
    sys.exit(main())
