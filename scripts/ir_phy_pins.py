#!/usr/bin/env python3
"""Worst static drop at the PHY's supply pins, from sign-off's ir voltage files, against the specification's 2%."""

import argparse
import csv
import re
import sys
from pathlib import Path


def supply_volts(liberty):
    match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", liberty.read_text())
    if not match:
        raise ValueError(f"{liberty} states no nom_voltage")
    return float(match.group(1))


def pin_drop(path, net, instance, supply):
    """Drop in volts at the instance's pins on this net."""
    with open(path, newline="") as stream:
        rows = [row for row in csv.DictReader(stream) if row.get("Instance", "").replace("\\", "") == instance]
    if not rows:
        raise ValueError(f"{path} has no row for {instance}")
    voltages = [float(row["Voltage"]) for row in rows]
    return max(supply - voltage for voltage in voltages) if net == "VDD" else max(voltages)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", type=Path, help="sign-off's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--instance", default="u_phy")
    parser.add_argument("--liberty", type=Path, default=Path("views/d2d_phy_tt.lib"),
                        help="Liberty of the corner that sign-off analyses, for its supply")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply")
    arguments = parser.parse_args()

    try:
        supply = supply_volts(arguments.liberty)
        drops = {net: pin_drop(arguments.ir / f"{net}.voltage.csv", net, arguments.instance, supply) for net in ("VDD", "VSS")}
    except (OSError, ValueError, KeyError) as error:
        print(f"IR_PHY_PINS FAIL: {error}")
        return 1

    worst = 0.0
    for net, drop in drops.items():
        percent = 100 * drop / supply
        worst = max(worst, percent)
        print(f"{net}: {drop * 1e3:.2f} mV at {arguments.instance} ({percent:.2f}% of {supply:g} V)")
    verdict = "PASS" if worst <= arguments.limit else "FAIL"
    print(f"IR_PHY_PINS {verdict}: worst {worst:.2f}% against {arguments.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
