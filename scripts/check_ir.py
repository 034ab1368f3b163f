#!/usr/bin/env python3
# ==============================================================================
# check_ir.py - static IR drop of both levels added per rail
# ==============================================================================

import argparse
import json
import pathlib
import re
import sys

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The drops of the partition and the top add, since the partition's run feeds
# it at its own pins and the top's run ends at those pins.
RAILS          = ("VDD", "VSS")
DROP_LIMIT_PCT = 3.0
SUPPLY_WINDOW  = 0.02
LEVELS         = ("nfhd_part", "nfhd_top")

# Item text of a judged drop: "0.41234 % (at most 0.8), 2.58 mV at ..."
DROP_TEXT = re.compile(r"^([-+0-9.eE]+) % \(at most [-+0-9.eE]+\), ([-+0-9.eE]+) mV at ")


class CannotRun(Exception):
    pass


def drops_of(folder, level):
    """{rail: (drop in % of the supply, drop in mV)} from one sign-off run."""
    path = pathlib.Path(folder) / "report.json"
    if not path.is_file():
        raise CannotRun(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")

    if report.get("top") != level:
        raise CannotRun(f"{path} is a run of {report.get('top')}, not of {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun(f"{path} holds no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    if check.get("status") == "n/a":
        raise CannotRun(f"{path}: the ir check judged nothing ({'; '.join(check.get('notes', []))})")

    items = {item["name"]: item for item in check.get("items", [])}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            others = ", ".join(f"{name}: {item['text']}" for name, item in items.items()) or "no items"
            raise CannotRun(f"{path} gives no drop of {rail} ({others})")
        found = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not found:
            raise CannotRun(f"{path}, drop/{rail}: {item.get('status')}, {item.get('text')!r}")
        drops[rail] = (float(found[1]), float(found[2]))
    return drops


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the partition and the top added per rail.")
    parser.add_argument("part", nargs="?", default="build/signoff/nfhd_part", help="the partition's sign-off folder")
    parser.add_argument("top", nargs="?", default="build/signoff/nfhd_top", help="the top's sign-off folder")
    arguments = parser.parse_args()

    try:
        levels = {level: drops_of(folder, level) for level, folder in zip(LEVELS, (arguments.part, arguments.top))}
    except CannotRun as error:
        print(f"FAIL ir: {error}")
        print("check_ir: the drops cannot be added")
        return 2

    failures = 0
    for rail in RAILS:
        part_pct, part_mv = levels["nfhd_part"][rail]
        top_pct, top_mv = levels["nfhd_top"][rail]

        # Shares add only over one supply, so both runs must be at the same corner.
        supplies = [mv / pct * 0.1 for pct, mv in (levels[level][rail] for level in LEVELS) if pct > 0]
        if len(supplies) == 2 and abs(supplies[0] / supplies[1] - 1) > SUPPLY_WINDOW:
            print(f"FAIL ir/{rail}: the partition's run is at {supplies[0]:.3f} V and the top's at {supplies[1]:.3f} V")
            failures += 1
            continue

        total = part_pct + top_pct
        verdict = "pass" if total <= DROP_LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} ir/{rail}: partition {part_pct:.3f}% ({part_mv:.3g} mV) + top {top_pct:.3f}% ({top_mv:.3g} mV)"
              f" = {total:.3f}% against at most {DROP_LIMIT_PCT:g}%")

    print(f"check_ir: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
