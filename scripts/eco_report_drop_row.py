#!/usr/bin/env python3
"""Writes a copy of the ECO report without its first row, as a bad input on
which scripts/eco_check.py must fail, and prints that row's instance."""

import csv
import sys

source, target = sys.argv[1:3]
with open(source, newline="") as stream:
    rows = list(csv.reader(stream))
if len(rows) < 2 or "instance" not in rows[0]:
    sys.exit(f"eco_report_drop_row: {source} has no instance column or no row")
with open(target, "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(rows[0])
    writer.writerows(rows[2:])
print(rows[1][rows[0].index("instance")].replace("\\", ""))
