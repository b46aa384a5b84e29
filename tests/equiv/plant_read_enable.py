#!/usr/bin/env python3
# ============================================================================
# plant_read_enable.py
# Readout data register loaded at every ready
# ============================================================================
"""Rewrite the output gate of cie_readout.sv in place so that rd_data and
the word count load at every cycle with rd_ready high as well as at a pop.
The gate kept the RTL's own condition there, so the gate check must find
the change."""

import sys

path = sys.argv[1]
text = open(path).read()
rule = ".enable      (pop),"
if text.count(rule) != 1:
    sys.exit("plant_read_enable: the output gate's enable was not found in " + path)
planted = ".enable      (pop || rd_ready),"
open(path, "w").write(text.replace(rule, planted))
print("plant_read_enable: rd_data and the word count loaded at every ready in " + path)
