#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
import tomllib

PARTITIONS = ["vrf_bank_group", "vrf_compress"]
LEVEL_LIMIT_PCT = 1.0
RAIL_LIMIT_PCT = 2.0
SRAM = "fakeram_256x64"
SRAM_MW = 5.0
SRAMS = {"vrf_bank_group": 4}

failed = 0


def verdict(item, ok, detail):
    global failed
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failed += 1


def configuration(level):
    """The level's sign-off configuration with its included files merged in."""
    merged = {}
    # both revisions of the top are judged by one configuration
    pending = [f"signoff/{'palisade_vrf' if level.startswith('palisade_vrf') else level}.toml"]
    while pending:
        with open(pending.pop(0), "rb") as stream:
            table = tomllib.load(stream)
        included = table.pop("include", [])
        pending += [included] if isinstance(included, str) else included
        for key, value in table.items():
            if isinstance(value, dict):
                merged.setdefault(key, {}).update(value)
            else:
                merged.setdefault(key, value)
    return merged


def report_of(level, folder):
    """The newest report of the level that ran the ir check, and the reports passed over."""
    if folder:
        candidates = [os.path.join(folder, level, "report.json")]
    else:
        candidates = glob.glob(f"build/signoff*/{level}/report.json")
    found, skipped = [], []
    for path in candidates:
        if not os.path.exists(path):
            continue
        with open(path) as stream:
            report = json.load(stream)
        (found if "ir" in report.get("checks", {}) else skipped).append((os.path.getmtime(path), path, report))
    if not found:
        return None, [path for _, path, _ in skipped]
    return max(found, key=lambda entry: entry[0])[1:], []


def figure(report, name):
    """A figure of the run, at the top of the report or under a check."""
    value = report.get("figures", {}).get(name)
    for check in report.get("checks", {}).values():
        if value is None:
            value = check.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return value


parser = argparse.ArgumentParser()
parser.add_argument("--reports", help="folder holding LEVEL/report.json, in place of build/signoff*/")
parser.add_argument("--top", default="palisade_vrf", choices=["palisade_vrf", "palisade_vrf_b"],
                    help="the top's level: revision A (palisade_vrf) or B (palisade_vrf_b)")
arguments = parser.parse_args()
TOP = arguments.top
LEVELS = PARTITIONS + [TOP]

# drop per net and level
drops = {}
reports = {}
for level in LEVELS:
    found, skipped = report_of(level, arguments.reports)
    if found is None:
        where = f"; {', '.join(skipped)} did not run it" if skipped else ""
        verdict(f"{level}/report", False, f"no sign-off report of this level has the ir check yet{where}")
        continue
    path, report = found
    reports[level] = report
    items = report["checks"]["ir"].get("items", [])
    nets = {}
    for entry in items:
        if not entry.get("name", "").startswith("drop/"):
            continue
        parsed = re.match(r"([-+]?[0-9.]+(?:[eE][-+]?\d+)?) %", entry.get("text", ""))
        if not parsed:
            verdict(f"{level}/{entry['name']}", False, f"unparsed item in {path}: {entry.get('text')!r}")
            continue
        nets[entry["name"][len("drop/"):]] = float(parsed[1])
    if not nets:
        texts = "; ".join(entry.get("text", "") for entry in items) or "no items"
        verdict(f"{level}/report", False, f"{path} gives no drop per net ({texts})")
        continue
    drops[level] = nets
    print(f"NOTE {level}: {', '.join(f'{net} {value:.3g}%' for net, value in sorted(nets.items()))} from {path}")

# budget split
# Each level's own run holds its drop to its share, so the configuration must carry that share.
for level in LEVELS:
    limit = configuration(level).get("limits", {}).get("ir_drop_pct")
    verdict(f"{level}/share", limit == LEVEL_LIMIT_PCT,
            f"the configuration limits the drop to {limit}%, the level's share is {LEVEL_LIMIT_PCT:g}%")

# stack-up per rail
# The top's drop reaches the partitions' supply pins, and each partition's own drop comes on top.
if all(level in drops for level in LEVELS):
    for net, top_drop in sorted(drops[TOP].items()):
        missing = [level for level in PARTITIONS if net not in drops[level]]
        if missing:
            verdict(f"rail/{net}", False, f"{', '.join(missing)} report no drop on {net}")
            continue
        worst = max(PARTITIONS, key=lambda level: drops[level][net])
        total = top_drop + drops[worst][net]
        verdict(f"rail/{net}", total <= RAIL_LIMIT_PCT,
                f"{top_drop:.3g}% at the top and {drops[worst][net]:.3g}% in {worst}, {total:.3g}% (at most {RAIL_LIMIT_PCT:g}%)")
else:
    verdict("rail", False, "the drop per rail needs the reports of every level")

# SRAM power
for level, count in SRAMS.items():
    given = configuration(level).get("power", {}).get("macro_mw", {}).get(SRAM)
    verdict(f"{level}/sram_power", given == SRAM_MW, f"the configuration counts each {SRAM} at {given} mW, the assumption is {SRAM_MW:g} mW")
    if level in reports:
        macros = figure(reports[level], "macro_power_mw")
        verdict(f"{level}/macro_power", isinstance(macros, (int, float)) and macros >= count * SRAM_MW,
                f"macro power {macros} mW for {count} SRAMs (at least {count * SRAM_MW:g} mW)")

# partitions' power at the top
if TOP in reports:
    notes = " ".join(reports[TOP].get("checks", {}).get("power", {}).get("notes", []))
    for level in PARTITIONS:
        counted = re.search(rf"each {level} counts with the ([0-9.eE+-]+) mW", notes)
        own = figure(reports[level], "power_mw") if level in reports else None
        ok = counted is not None and isinstance(own, (int, float)) and abs(float(counted[1]) - own) <= 0.01 * own
        verdict(f"{TOP}/{level}_power", ok,
                f"the top counts each {level} at {counted[1] if counted else 'no stated'} mW, its own run gives {own} mW")

print(f"ir check: {failed} failed")
sys.exit(1 if failed else 0)
