#!/usr/bin/env python3
# ============================================================================
# plant_input_enable.py
# Input register loaded at every epoch strobe
# ============================================================================
"""Rewrite the input register's gate of cie_ingress.sv in place so that the
sample, channel and tap registers load at every epoch strobe as well as at
every valid sample. The gate kept the RTL's own condition there, so the
gate check must find the change."""

import sys

path = sys.argv[1]
text = open(path).read()
rule = ".enable      (corr_valid),"
if text.count(rule) != 1:
    sys.exit("plant_input_enable: the input register's gate enable was not found in " + path)
planted = ".enable      (corr_valid || corr_epoch),"
open(path, "w").write(text.replace(rule, planted))
print("plant_input_enable: input register loaded at every epoch strobe in " + path)
