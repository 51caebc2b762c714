import json
import re
import sys
from pathlib import Path

PARTS = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")


def read_power(path):
    report = json.loads(Path(path).read_text())
    power = report.get("checks", {}).get("power")
    if not power:
        raise ValueError(f"{path}: no power check")
    figures = {name: power.get("figures", {}).get(name, {}).get("value") for name in PARTS}
    if figures["power_mw"] is None:
        raise ValueError(f"{path}: no power figure")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    if not found:
        raise ValueError(f"{path}: cannot read the workload of '{total}'")
    return report.get("name", path), figures, found.groups()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_compare.py REFERENCE_REPORT REPORT")
    try:
        reference_name, reference, reference_run = read_power(sys.argv[1])
        name, figures, run = read_power(sys.argv[2])
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1
    if run != reference_run:
        print(f"FAIL {name} ran {run}, {reference_name} ran {reference_run}")
        return 1
    for part in PARTS:
        if figures[part] is not None and reference[part] is not None:
            change = 100.0 * (figures[part] / reference[part] - 1.0)
            print(f"{part:20s} {name} {figures[part]:8.3f}  {reference_name} {reference[part]:8.3f}  {change:+6.1f}%")
    change = 100.0 * (figures["power_mw"] / reference["power_mw"] - 1.0)
    print(f"power {name} {figures['power_mw']:.2f} mW against {reference_name} {reference['power_mw']:.2f} mW ({change:+.1f}%), "
          f"workload {run[0]}, mode {run[1]}, corner {run[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
