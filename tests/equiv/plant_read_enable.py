#!/usr/bin/env python3
# ============================================================================
# plant_entry_enable.py
# Readout entry 0 written at every arrival
# ============================================================================
"""Rewrite the entry gates of cie_readout.sv in place so that entry 0 is
written at every arrival, whatever the write pointer. The gate kept the
RTL's own condition there, so the gate check must find the change."""

import sys

path = sys.argv[1]
text = open(path).read()
rule = ".enable      (arriving && write_pointer == POINTER_BITS'(entry)),"
if text.count(rule) != 1:
    sys.exit("plant_entry_enable: the entry gate's enable was not found in " + path)
planted = ".enable      (arriving && (write_pointer == POINTER_BITS'(entry) || entry == 0)),"
open(path, "w").write(text.replace(rule, planted))
print("plant_entry_enable: entry 0 written at every arrival in " + path)
