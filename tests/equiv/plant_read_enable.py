#!/usr/bin/env python3
# ============================================================================
# plant_read_enable.py
# Held read data loaded at every request
# ============================================================================
"""Rewrite the read data gate of cie_regport_core.sv in place so that the
held read data load at every access request as well as at the end of an
access. The gate kept the RTL's own condition there, so the gate check
must find the change."""

import sys

path = sys.argv[1]
text = open(path).read()
rule = ".enable      (finish),"
if text.count(rule) != 1:
    sys.exit("plant_read_enable: the read data gate's enable was not found in " + path)
planted = ".enable      (finish || request_seen),"
open(path, "w").write(text.replace(rule, planted))
print("plant_read_enable: held read data loaded at every request in " + path)
