"""Writes a run record's excerpt of sign-off's report.json: python3 scripts/signoff_excerpt.py RUN SIGNOFF_OUT/report.json > RUN_excerpts.txt"""
import json
import sys

run = sys.argv[1]
r = json.load(open(sys.argv[2]))
print(f"# sign-off {run}: excerpt of report.json ({r['version']}), verdict {r['verdict'].upper()}, written by scripts/signoff_excerpt.py")
print("# each check's status and the time from the start at which it reported; every item of routing, slack (setup and hold), drc, lvs (macro edges aside), ir and power")
for name, check in r["checks"].items():
    print(f"{check['status'].upper():5} {name:12} {check.get('seconds', 0):7.0f} s")
for name in ("routing", "slack", "drc", "lvs", "ir", "power"):
    print(f"\n## {name}")
    for item in r["checks"][name]["items"]:
        if name == "slack" and item["name"].split("/")[0] not in ("setup", "hold"):
            continue
        if name == "lvs" and item["name"].startswith("macro/"):
            continue
        print(f"{item['status']:5} {item['name']}: {item['text'][:400]}")
        if item.get("pending"):
            print(f"      pending: {item['pending'][:400]}")
figures = r["figures"]
print("\n## figures")
for key in ("power_mw", "ir_drop_pct", "clock_latency_ns", "clock_skew_ns", "clock_slew_ps", "hold_slack_ns",
            "setup_slack_func_slow_1p08V_125C_ns", "setup_slack_mbist_slow_1p08V_125C_ns", "utilisation_pct",
            "logic_cells", "registers", "die_area_um2", "drc_violations", "router_violations"):
    print(f"{key} {figures[key]}")
