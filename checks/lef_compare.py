import argparse
import re
import sys
from pathlib import Path


def read_abstract(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        rects = [tuple(map(float, found)) for found in re.findall(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", body)]
        if not rects:
            raise ValueError(f"{path}: pin {name} has no shape")
        x = (rects[0][0] + rects[0][2]) / 2
        y = (rects[0][1] + rects[0][3]) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        side = min(distances, key=distances.get)
        pins[name] = (side, x if side in ("south", "north") else y)
    if not pins:
        raise ValueError(f"{path}: no signal pins")
    return width, height, pins


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of two abstracts.")
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    args = parser.parse_args()
    try:
        before = read_abstract(args.before)
        after = read_abstract(args.after)
    except (OSError, ValueError) as error:
        print(f"FAIL abstract compare: {error}")
        return 1

    failures = []
    print(f"outline {before[0]:.2f} x {before[1]:.2f} um, now {after[0]:.2f} x {after[1]:.2f} um"
          f" ({after[0] - before[0]:+.2f}, {after[1] - before[1]:+.2f})")
    missing = sorted(set(before[2]) - set(after[2]))
    added = sorted(set(after[2]) - set(before[2]))
    if missing:
        failures.append(f"{len(missing)} pins lost, such as {' '.join(missing[:4])}")
    if added:
        failures.append(f"{len(added)} pins added, such as {' '.join(added[:4])}")
    for side in ("west", "north", "east", "south"):
        order = {}
        for label, abstract in (("before", before), ("after", after)):
            order[label] = [name for name, _ in sorted(((name, where) for name, (pin_side, where) in abstract[2].items()
                                                         if pin_side == side), key=lambda item: item[1])]
        shift = [after[2][name][1] - before[2][name][1] for name in order["before"] if name in after[2]]
        largest = max((abs(value) for value in shift), default=0.0)
        print(f"{side:5s} {len(order['before']):4d} pins before, {len(order['after']):4d} after, moved by up to {largest:.2f} um")
        if order["before"] != order["after"]:
            moved = [name for name in order["before"] if name not in order["after"]]
            failures.append(f"{side} side: pins or order differ" + (f", such as {' '.join(moved[:3])} off this side" if moved else ""))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS every pin on its side and in its order ({len(after[2])} pins)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
