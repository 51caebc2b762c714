import argparse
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


def ratio(text):
    numerator, _, denominator = text.partition("/")
    return float(numerator) / float(denominator or 1), text


def main():
    parser = argparse.ArgumentParser(description="Compares the power figure of a sign-off report with a reference report's.")
    parser.add_argument("reference", metavar="REFERENCE_REPORT")
    parser.add_argument("report", metavar="REPORT")
    parser.add_argument("--at-most", action="store_true", help="fail when the power is above the reference's times the scale")
    parser.add_argument("--scale", type=ratio, help="ratio such as 148.5/118 (default 1)")
    arguments = parser.parse_args()
    if arguments.scale and not arguments.at_most:
        parser.error("--scale needs --at-most")
    try:
        reference_name, reference, reference_run = read_power(arguments.reference)
        name, figures, run = read_power(arguments.report)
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
    if not arguments.at_most:
        return 0

    # The limit has no tolerance, so the figures are printed to the microwatt.
    scale, scale_text = arguments.scale or (1.0, "1")
    limit = reference["power_mw"] * scale
    verdict = "PASS" if figures["power_mw"] <= limit else "FAIL"
    relation = "within" if verdict == "PASS" else "over"
    print(f"{verdict} power {name} {figures['power_mw']:.3f} mW {relation} the limit of {limit:.3f} mW "
          f"({reference_name} {reference['power_mw']:.3f} mW times {scale_text})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
