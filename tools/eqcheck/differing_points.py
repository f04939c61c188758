#!/usr/bin/env python3
"""Differing points of a netlist comparison"""

import json
import sys

# Read the checker's report of the released netlist against the patched one
report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
verdict = report.get("verdict")
print("compare: verdict %s" % verdict, file=sys.stderr)

# Accept a pass, a difference, or a verdict left open only by the new registers
if verdict == "INCONCLUSIVE":
    codes = {reason.get("code") for reason in report.get("reasons", [])}
    if codes != {"unmatched-registers"}:
        sys.exit("compare: left open for %s" % sorted(codes))
    for item in diagnosis.get("unmatched", []):
        if item.get("design") != "candidate":
            sys.exit("compare: released register %s has no partner" % item.get("register"))
elif verdict not in ("EQUIVALENT", "NOT_EQUIVALENT"):
    sys.exit("compare: no usable verdict (%s: %s)" % (verdict, report.get("why")))
if diagnosis.get("undecided") or diagnosis.get("open"):
    sys.exit("compare: %s points undecided" % diagnosis.get("undecided"))

# Print each differing point of the patched netlist as INSTANCE PIN
for point in diagnosis.get("failing", []):
    instance, pin = point["candidate"].rsplit(":", 1)
    print("%s %s" % (instance, "D" if pin == "data" else pin))
print("compare: %d differing points" % len(diagnosis.get("failing", [])), file=sys.stderr)
