#!/usr/bin/env python3
"""Static drop of the cluster at 1.25 times the sweep power, from the sign-off figures.

Sign-off measures each level's own drop at the workload's power. The drops of the tile and the
cluster add, and a static drop scales with the current, so the drop at 1.25 times the power is
1.25 times the sum. The specification allows 3% per rail there.
"""
import argparse
import json
import sys

SCALE = 1.25
LIMIT_PCT = 3.0


def level_drop(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"check_ir_margin: FAIL cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        sys.exit(f"check_ir_margin: FAIL {path} has no ir check, so the run left it out")
    if check.get("status") not in ("pass", "fail", "open"):
        sys.exit(f"check_ir_margin: FAIL the ir check of {path} did not run ({check.get('status')})")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        sys.exit(f"check_ir_margin: FAIL {path} gives no ir_drop_pct")
    return float(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default="build/signoff/tile/report.json")
    parser.add_argument("--cluster", default="build/signoff/cluster/report.json")
    args = parser.parse_args()

    tile = level_drop(args.tile)
    cluster = level_drop(args.cluster)
    total = SCALE * (tile + cluster)
    print(f"tile {tile:.3f}% + cluster {cluster:.3f}% at the sweep power")
    print(f"{SCALE} x {tile + cluster:.3f}% = {total:.3f}% against {LIMIT_PCT}%")
    if total > LIMIT_PCT:
        print("check_ir_margin: FAIL")
        return 1
    print("check_ir_margin: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
