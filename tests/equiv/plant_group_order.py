#!/usr/bin/env python3
# ============================================================================
# plant_group_order.py
# Refill grant by group order, for the equivalence test
# ============================================================================
"""Rewrite the refill selection of cie_navbits.sv in place so that the first
group with an offer wins, whatever its local index. With channels 1 and 4
pending, channel 4 (group 0) is then granted ahead of channel 1."""

import sys

path = sys.argv[1]
text = open(path).read()
rule = "offer_valid[group] && (!refill_found || offer_local[group] < refill_local)"
if text.count(rule) != 1:
    sys.exit("plant_group_order: the refill selection was not found in " + path)
open(path, "w").write(text.replace(rule, "offer_valid[group] && !refill_found"))
print("plant_group_order: refill grant by group order in " + path)
