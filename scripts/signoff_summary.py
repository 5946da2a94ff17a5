#!/usr/bin/env python3
"""Short excerpt of a sign-off report for runs/: usage signoff_summary.py [report.json]."""

import json
import sys
from pathlib import Path

FIGURES = ("die_area_um2", "core_area_um2", "placed_cells", "cell_area_um2", "utilisation_pct",
           "setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
           "power_mw", "ir_drop_pct", "ir_drop_mv", "router_violations", "wire_length_um")


def main():
    path = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/mookaite_chip/report.json")
    if not path.is_file():
        sys.exit(f"signoff summary: {path} does not exist")
    report = json.loads(path.read_text())
    print(f"verdict: {report['verdict']}")
    for name, check in report["checks"].items():
        misses = [item for item in check["items"] if item["status"] not in ("pass", "n/a")]
        passed = len(check["items"]) - len(misses)
        print(f"{check['status'].upper():5} {name:12} {passed} of {len(check['items'])} items, {check['seconds']:.0f} s")
        for item in misses[:8]:
            print(f"      {item['status']} {item['name']}: {item.get('text', '')[:300]}")
        if len(misses) > 8:
            print(f"      and {len(misses) - 8} more")
    figures = report["figures"]
    for key in sorted(figures):
        if key.startswith(FIGURES) or key in FIGURES:
            print(f"{key} = {figures[key]}")


if __name__ == "__main__":
    main()
