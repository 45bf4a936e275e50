#!/usr/bin/env python3
"""Idle-to-full ratio of standard-cell power, from the sign-off power runs.

Each level is run twice by the sign-off power check, once on the sustained
workload and once on the idle run, with the same parasitics and method. The
top's standard-cell power leaves out its macros (banks and lanes), and each
of the four lanes adds its own standard-cell power from its level's runs.
"""

import argparse
import json
import sys

LANES = 4


def cell_power(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "macro_power_mw") if name not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} in the report")
    power = figures["power_mw"] - figures["macro_power_mw"] - figures.get("pad_power_mw", 0.0)
    if power <= 0.0:
        raise ValueError(f"{path}: standard-cell power {power} mW is not positive")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-workload", required=True)
    parser.add_argument("--top-idle", required=True)
    parser.add_argument("--lane-workload", required=True)
    parser.add_argument("--lane-idle", required=True)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    options = parser.parse_args()

    try:
        full = cell_power(options.top_workload) + LANES * cell_power(options.lane_workload)
        idle = cell_power(options.top_idle) + LANES * cell_power(options.lane_idle)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"idle_ratio: FAIL: {error}")
        return 1

    ratio = 100.0 * idle / full
    print(f"standard-cell power, sustained workload  {full:9.3f} mW")
    print(f"standard-cell power, idle                {idle:9.3f} mW")
    print(f"FIGURE idle_ratio_pct {ratio:.2f}")
    if ratio > options.limit_pct:
        print(f"idle_ratio: FAIL: {ratio:.2f}% is over {options.limit_pct}%")
        return 1
    print("idle_ratio: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
