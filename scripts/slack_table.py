#!/usr/bin/env python3
"""Prints the worst setup and hold slack of each mode and corner from a sign-off report.json as an
RST table for the run records. Usage: python3 scripts/slack_table.py build/signoff/NAME/report.json"""
import json, sys
if len(sys.argv) != 2:
    sys.exit("usage: slack_table.py REPORT.json")
r = json.load(open(sys.argv[1]))
if "slack" not in r.get("checks", {}):
    sys.exit("slack_table: the report has no slack check")
items = {i['name']: i for i in r['checks']['slack']['items']}
def cell(kind, mode, corner):
    i = items.get(f"{kind}/{mode}/{corner}")
    if not i:
        return "n/a"
    t = i.get('text', '')
    ps = float(t.split(' ns')[0]) * 1000
    if ps >= 0:
        return f"{ps:+.1f}"
    end = t.split(' to ')[-1].split(';')[0].rsplit('/', 1)[0]
    return f"{ps:+.1f} {end}"
w = 58
line = "=======  ======  " + "=" * w + "  " + "=" * w
print(line)
print(f"{'Mode':7}  {'Corner':6}  {'Setup (ps), worst endpoint':{w}}  {'Hold (ps), worst endpoint':{w}}")
print(line)
for mode in ("func", "shift", "capture", "mbist"):
    for corner in ("SS", "TT", "FF"):
        print(f"{mode:7}  {corner:6}  {cell('setup', mode, corner):{w}}  {cell('hold', mode, corner):{w}}")
print(line)
