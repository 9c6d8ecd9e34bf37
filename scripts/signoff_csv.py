#!/usr/bin/env python3
import csv
import json
import sys

# one row a check and level from signoff's report.json files, for runs/signoff.csv
writer = csv.writer(sys.stdout, lineterminator="\n")
writer.writerow(["level", "verdict", "check", "status", "seconds", "failed_items", "first_failure"])
for path in sys.argv[1:]:
    with open(path) as handle:
        report = json.load(handle)
    for name, check in report["checks"].items():
        failed = [item for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
        first = ""
        if failed:
            first = "%s: %s" % (failed[0].get("name", ""), failed[0].get("text", ""))
        writer.writerow([report["name"], report["verdict"], name, check.get("status", ""),
                         "%.0f" % check.get("seconds", 0.0), len(failed), first[:160]])
    for name in report.get("not_run", []):
        writer.writerow([report["name"], report["verdict"], name, "not run", "", "", ""])
