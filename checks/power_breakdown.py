import argparse
import re
import sys
from collections import defaultdict

TOLERANCE = 0.005
GROUPS = [
    ("tree", "Clock tree buffers and clock wires"),
    ("gate", "Clock gates and their gated nets"),
    ("register_clock", "Register clock pins (internal)"),
    ("register_data", "Register data (internal, Q nets, leakage)"),
    ("logic", "Logic"),
    ("hold", "Hold buffers"),
    ("sram", "SRAMs"),
    ("spare", "Spare cells"),
]

# PLANNED GATES
# One gate per memory for each pin row, and one per skid register.
GATES = [
    ("read_q", r"u_xbar\.read_q\[\d+\]"),
    ("data_q and byte_enable_q", r"u_xbar\.(data_q|byte_enable_q)\[\d+\]"),
    ("address_q", r"u_xbar\.address_q\[\d+\]"),
    ("skid_data_q", r"u_\w+_skid\.skid_data_q"),
]
GATE_POWER_W = 2e-6                      # an existing gate of A0 on the workload
MUX_AREA_UM2 = 18.1                      # sg13g2_mux2_1, the hold multiplexer a gated bit drops
GATE_AREA_UM2 = 31.0
DOWNSIZING_SHARE = 0.018                 # of logic power, what recovery gave on the fast grade
TARGET_MW = 26.4


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


def read_table(path, key="instance"):
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if key not in header:
                fail(f"{path} has no column {key}")
            rows = {}
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
                row = dict(zip(header, fields))
                rows[row[key]] = row
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f"{path} is empty")
    return rows


def def_lengths(path, names):
    """Routed length in um of the named nets, from the path points of a DEF."""
    lengths = {}
    unit = None
    current = None
    text = []
    with open(path) as design:
        in_nets = False
        for line in design:
            if unit is None and line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1].replace("\\", "")
                current = current if current in names else None
                text = []
            if current is not None:
                text.append(stripped)
                if stripped.endswith(";"):
                    lengths[current] = path_length(" ".join(text)) / unit
                    current = None
    if unit is None:
        fail(f"{path} has no distance unit")
    return lengths


def path_length(text):
    total = 0
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return total


def spef_capacitance(path, names):
    """Total capacitance in fF of the named nets, from the D_NET lines of a SPEF."""
    index = {}
    scale = None
    caps = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
            elif line.startswith("*") and re.match(r"^\*\d+ ", line):
                number, name = line.split()[:2]
                index[number] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                name = index.get(name, name.replace("\\", ""))
                if name in names:
                    caps[name] = float(total) * scale
    if scale is None:
        fail(f"{path} has no capacitance unit")
    return caps


# Group figures are sums of sign-off's own table. Only the registers' clock-pin split comes from the
# session, so its registers must draw what sign-off's do.
def layout(name, groups_path, signoff_path, nets_path, def_path, spef_path, period_ns):
    groups = read_table(groups_path)
    signoff = read_table(signoff_path)
    if set(groups) != set(signoff):
        missing = sorted(set(signoff) - set(groups))[:3] + sorted(set(groups) - set(signoff))[:3]
        fail(f"{name}: the session and sign-off list different instances ({missing})")

    total = sum(float(row["total_w"]) for row in signoff.values())
    session = sum(float(row["total_w"]) for row in groups.values())
    registers = [instance for instance, row in groups.items() if row["group"] == "register"]
    session_registers = sum(float(groups[instance]["total_w"]) for instance in registers)
    signoff_registers = sum(float(signoff[instance]["total_w"]) for instance in registers)
    if abs(session_registers - signoff_registers) > TOLERANCE * signoff_registers:
        fail(f"{name}: the session's registers draw {session_registers * 1e3:.3f} mW, more than 0.5% from "
             f"sign-off's {signoff_registers * 1e3:.3f} mW")
    silent = [instance for instance, row in groups.items()
              if float(row["internal_w"]) + float(row["switching_w"]) == 0 and float(signoff[instance]["internal_w"])
              + float(signoff[instance]["switching_w"]) > 0]

    power = defaultdict(float)
    for instance, row in groups.items():
        value = float(signoff[instance]["total_w"])
        group = row["group"]
        if group == "register":
            clock = float(row["clock_internal_w"])
            power["register_clock"] += clock
            power["register_data"] += value - clock
        elif group == "fill":
            power["logic"] += value
        else:
            power[group] += value
    unknown = set(power) - {group for group, _ in GROUPS}
    if unknown:
        fail(f"{name}: unknown groups {sorted(unknown)}")
    summed = sum(power.values())
    if abs(summed - total) > TOLERANCE * total:
        fail(f"{name}: the groups add to {summed * 1e3:.3f} mW against sign-off's {total * 1e3:.3f} mW")

    nets = read_table(nets_path, "net")
    lengths = def_lengths(def_path, set(nets))
    caps = spef_capacitance(spef_path, set(nets))
    lost = [net for net in nets if net not in caps and nets[net]["driver"] != "port"]
    if lost:
        fail(f"{name}: {len(lost)} clock nets without parasitics, first {lost[0]}")
    return {"name": name, "groups": groups, "signoff": signoff, "total": total, "session": session, "silent": silent,
            "session_registers": session_registers, "signoff_registers": signoff_registers,
            "power": power, "nets": nets, "lengths": lengths, "caps": caps, "period": period_ns}


def pj(watts, period_ns):
    return watts * period_ns * 1e3


def tree_part(instance):
    if instance.startswith("clock_sram_"):
        return "SRAM branch"
    if instance.startswith("clock_delay_"):
        return "offset delay buffers"
    return "register tree"


def tree_summary(design):
    """Per part of the clk tree: cells, power, wire length and capacitance; buffers by role and drive."""
    parts = defaultdict(lambda: {"cells": 0, "power": 0.0, "internal": 0.0, "length": 0.0, "cap": 0.0})
    roles = defaultdict(lambda: {"cells": 0, "internal": 0.0, "switching": 0.0})
    levels = defaultdict(lambda: defaultdict(int))
    leaves = {row["driver"] for row in design["nets"].values() if int(row["registers"])}
    for instance, row in design["groups"].items():
        if row["group"] != "tree":
            continue
        domain = design["domain"].get(instance, "clk")
        part = tree_part(instance) if domain == "clk" else "pclk tree"
        figures = design["signoff"][instance]
        parts[part]["cells"] += 1
        parts[part]["power"] += float(figures["total_w"])
        parts[part]["internal"] += float(figures["internal_w"])
        if domain == "clk" and part == "register tree":
            drive = row["cell"].replace("sg13g2_", "")
            role = roles[("leaf" if instance in leaves else "upper", drive)]
            role["cells"] += 1
            role["internal"] += float(figures["internal_w"])
            role["switching"] += float(figures["switching_w"])
            levels[int(row["level"])][drive] += 1
    for net, row in design["nets"].items():
        driver = row["driver"]
        if driver == "port":
            continue
        group = design["groups"][driver]["group"]
        part = ("gated nets" if group == "gate" else tree_part(driver)) if row["domain"] == "clk" else "pclk tree"
        parts[part]["length"] += design["lengths"].get(net, 0.0)
        parts[part]["cap"] += design["caps"].get(net, 0.0)
    return parts, roles, levels


def main():
    parser = argparse.ArgumentParser()
    for prefix in ("a0", "fast"):
        for item in ("groups", "signoff", "nets", "def", "spef"):
            parser.add_argument(f"--{prefix}-{item}", required=True)
        parser.add_argument(f"--{prefix}-period", type=float, required=True)
    parser.add_argument("--loads", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    designs = {}
    for prefix, name in (("a0", "A0"), ("fast", "speed grade")):
        value = lambda item: getattr(args, f"{prefix}_{item}")
        designs[prefix] = layout(name, value("groups"), value("signoff"), value("nets"), value("def"),
                                 value("spef"), value("period"))
        designs[prefix]["domain"] = {row["driver"]: row["domain"] for row in designs[prefix]["nets"].values()}

    a0 = designs["a0"]
    fast = designs["fast"]
    lines = []
    emit = lines.append

    # BREAKDOWN
    emit("BREAKDOWN (workload run, typical corner; group power from sign-off's per-instance table)")
    emit(f"{'Group':<44}{'A0 mW':>9}{'pJ/cycle':>10}{'fast mW':>9}{'pJ/cycle':>10}")
    for group, title in GROUPS:
        emit(f"{title:<44}{a0['power'][group] * 1e3:>9.3f}{pj(a0['power'][group], a0['period']):>10.2f}"
             f"{fast['power'][group] * 1e3:>9.3f}{pj(fast['power'][group], fast['period']):>10.2f}")
    emit(f"{'Total':<44}{a0['total'] * 1e3:>9.3f}{pj(a0['total'], a0['period']):>10.2f}"
         f"{fast['total'] * 1e3:>9.3f}{pj(fast['total'], fast['period']):>10.2f}")
    for design in (a0, fast):
        emit(f"{design['name']}: session {design['session'] * 1e3:.3f} mW against sign-off's {design['total'] * 1e3:.3f} mW "
             f"({100 * (design['session'] / design['total'] - 1):+.2f}%), registers {design['session_registers'] * 1e3:.3f} "
             f"against {design['signoff_registers'] * 1e3:.3f} mW, {len(design['silent'])} cells with no dynamic power "
             f"in the session ({sum(float(design['signoff'][i]['total_w']) for i in design['silent']) * 1e3:.3f} mW in sign-off's)")
    for design in (a0, fast):
        counts = defaultdict(int)
        for row in design["groups"].values():
            counts[row["group"]] += 1
        emit(f"{design['name']} cells: " + ", ".join(f"{group} {counts[group]}" for group, _ in GROUPS
                                                    if group in counts) + f", register {counts['register']}")

    # CLOCK TREES
    emit("")
    emit("CLOCK TREES (pJ a cycle of each grade's own clock)")
    summaries = {key: tree_summary(design) for key, design in designs.items()}
    parts = ["register tree", "offset delay buffers", "SRAM branch", "gated nets", "pclk tree"]
    emit(f"{'Part':<22}{'A0 cells':>9}{'pJ':>8}{'wire um':>10}{'wire fF':>9}{'fast cells':>11}{'pJ':>8}{'wire um':>10}{'wire fF':>9}")
    for part in parts:
        row = f"{part:<22}"
        for key in ("a0", "fast"):
            figures = summaries[key][0][part]
            row += f"{figures['cells']:>{9 if key == 'a0' else 11}}{pj(figures['power'], designs[key]['period']):>8.2f}"
            row += f"{figures['length']:>10.0f}{figures['cap']:>9.0f}"
        emit(row)
    emit("Register tree buffers by role and drive (leaves drive registers; energy in pJ a cycle):")
    emit(f"{'Role':<8}{'drive':<8}{'A0 cells':>9}{'internal':>9}{'switching':>10}{'fast cells':>11}{'internal':>9}{'switching':>10}")
    every_role = sorted(set(summaries["a0"][1]) | set(summaries["fast"][1]))
    for role in every_role:
        row = f"{role[0]:<8}{role[1]:<8}"
        for key in ("a0", "fast"):
            figures = summaries[key][1][role]
            period = designs[key]["period"]
            row += f"{figures['cells']:>{9 if key == 'a0' else 11}}{pj(figures['internal'], period):>9.2f}{pj(figures['switching'], period):>10.2f}"
        emit(row)
    for key in ("a0", "fast"):
        parts_of = summaries[key][0]
        internal = sum(part["internal"] for part in parts_of.values())
        total = sum(part["power"] for part in parts_of.values())
        emit(f"{designs[key]['name']}: tree internal {pj(internal, designs[key]['period']):.2f} pJ, switching "
             f"{pj(total - internal, designs[key]['period']):.2f} pJ a cycle")
    emit("Register tree buffers by level (depth in cells from clk), A0 | speed grade:")
    every_level = sorted(set(summaries["a0"][2]) | set(summaries["fast"][2]))
    for level in every_level:
        emit(f"  {level:>2}  " + " | ".join(
            ", ".join(f"{drive} {count}" for drive, count in sorted(summaries[key][2][level].items())) or "-"
            for key in ("a0", "fast")))

    # BANKS
    banks = read_table(args.loads, "bank")
    clock_share = defaultdict(float)
    for instance, row in a0["groups"].items():
        if row["group"] != "register" or "$_" not in instance:
            continue
        name = instance.split("$_")[0]
        clock_share[name] = float(row["clock_internal_w"])
    bank_clock = {}
    for bank in banks:
        pattern = re.escape(bank).replace(r"\[\*\]", r"\[\d+\]")
        expression = re.compile(rf"^{pattern}(\[\d+\])?$")
        bank_clock[bank] = sum(value for name, value in clock_share.items() if expression.match(name))
    emit("")
    emit("REGISTER BANKS (top 30 by power; load rate = share of clk cycles in which any bit changes)")
    emit(f"{'Bank':<44}{'flops':>6}{'mW':>8}{'clock mW':>9}{'load':>8}{'enable':>8}")
    ranked = sorted(banks.values(), key=lambda row: -float(row["power_w"]))
    shown = 0
    for row in ranked:
        array = re.sub(r"\[\d+\]", "[*]", row["bank"])
        if array != row["bank"] and array in banks:
            continue
        emit(f"{row['bank']:<44}{row['flops']:>6}{float(row['power_w']) * 1e3:>8.3f}{bank_clock[row['bank']] * 1e3:>9.3f}"
             f"{float(row['load_rate']):>8.4f}{row['enable_rate']:>8}")
        shown += 1
        if shown == 30:
            break
    emit("Elements of the planned gates' arrays:")
    for title, pattern in GATES[:3]:
        for row in sorted(banks.values(), key=lambda row: row["bank"]):
            if re.fullmatch(pattern, row["bank"]):
                emit(f"  {row['bank']:<42}{row['flops']:>6}{float(row['power_w']) * 1e3:>8.3f}"
                     f"{bank_clock[row['bank']] * 1e3:>9.3f}{float(row['load_rate']):>8.4f}{row['enable_rate']:>8}")

    # GATING ESTIMATE
    # A gated bank keeps its clock-pin power only in the cycles its enable is high, and each gate
    # costs about as much as one of A0's own.
    emit("")
    emit("PLANNED GATES (saving = clock-pin share x (1 - enable share) - gates x 2 uW)")
    gating_saving = 0.0
    gating_area = 0.0
    for title, pattern in GATES:
        rows = [row for row in banks.values() if re.fullmatch(pattern, row["bank"])]
        if not rows:
            fail(f"no bank of {title}")
        gates = len({re.sub(r"\.(data_q|byte_enable_q)", ".data", row["bank"]) for row in rows})
        flops = sum(int(row["flops"]) for row in rows)
        clock = sum(bank_clock[row["bank"]] for row in rows)
        kept = 0.0
        for row in rows:
            share = float(row["enable_rate"]) if row["enable_rate"] != "-" else float(row["load_rate"])
            kept += bank_clock[row["bank"]] * share
        saving = clock - kept - gates * GATE_POWER_W
        area = flops * MUX_AREA_UM2 - gates * GATE_AREA_UM2
        gating_saving += saving
        gating_area += area
        emit(f"  {title:<26} {gates:>3} gates {flops:>5} flops, clock pins {clock * 1e3:.3f} mW, kept {kept * 1e3:.3f} mW, "
             f"saving {saving * 1e3:.3f} mW, area freed {area:.0f} um2")
    emit(f"  all planned gates: saving {gating_saving * 1e3:.3f} mW, area freed {gating_area:.0f} um2")

    # BUDGET
    emit("")
    emit(f"BUDGET (A0 {a0['total'] * 1e3:.3f} mW to {TARGET_MW} mW)")
    a0_tree = summaries["a0"][0]
    fast_tree = summaries["fast"][0]
    tree_saving = 0.0
    for part in ("register tree", "offset delay buffers", "SRAM branch"):
        a0_pj = pj(a0_tree[part]["power"], a0["period"])
        fast_pj = pj(fast_tree[part]["power"], fast["period"])
        saving = max(0.0, (a0_pj - fast_pj) / a0["period"] * 1e-3)
        tree_saving += saving
        emit(f"  tree, {part:<22} A0 {a0_pj:6.2f} pJ, fast {fast_pj:6.2f} pJ a cycle: {saving * 1e3:.3f} mW at 118 MHz")
    hold_a0 = a0["power"]["hold"]
    hold_fast = pj(fast["power"]["hold"], fast["period"]) / a0["period"] * 1e-3
    emit(f"  hold buffers: A0 {hold_a0 * 1e3:.3f} mW; the fast grade's, placed to the limit, {hold_fast * 1e3:.3f} mW at "
         f"118 MHz: {(hold_a0 - hold_fast) * 1e3:.3f} mW")
    downsizing = DOWNSIZING_SHARE * a0["power"]["logic"]
    emit(f"  downsizing, 1.8% of logic's {a0['power']['logic'] * 1e3:.3f} mW: {downsizing * 1e3:.3f} mW")
    emit(f"  clock gating as planned: {gating_saving * 1e3:.3f} mW")
    total_saving = tree_saving + (hold_a0 - hold_fast) + downsizing + gating_saving
    estimate = a0["total"] - total_saving
    emit(f"  together {total_saving * 1e3:.3f} mW against the 2.26 mW needed: {estimate * 1e3:.3f} mW, "
         f"{TARGET_MW - estimate * 1e3:+.3f} mW of margin")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS power breakdown: A0 groups add to {sum(a0['power'].values()) * 1e3:.3f} mW, sign-off {a0['total'] * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
