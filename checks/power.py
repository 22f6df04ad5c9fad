#!/usr/bin/env python3
"""Standard-cell power of the idle, 60p and 120p workloads and their ratios to 120p, with macro power by kind."""

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?")

GROUPS = ("Sequential", "Combinational", "Clock")
PARTS = ("internal", "switching", "leakage", "total")
ANNOTATED_MIN_PCT = 95.0
IDLE_LIMIT_PCT = 15.0
IDLE_PLAN_PCT = 10.0
P60_LIMIT_PCT = 60.0
CHANNELS = 4

# Each macro belongs to the kind of the first prefix that its instance name starts with.
MACRO_KINDS = (
    ("table bank", "u_gamut."),
    ("vertical decimator line", "u_vdec."),
    ("detail line", "u_detail."),
)
MACRO_COUNTS = ("clock_toggles", "clock_high", "enable_high")
# figures that the report prints with six digits
DENSITY_TOLERANCE = 1e-4
MACRO_SUM_TOLERANCE = 1e-4

WORKLOADS = ("idle", "60p", "120p")
LIMITS_PCT = {"idle": IDLE_LIMIT_PCT, "60p": P60_LIMIT_PCT}
WINDOWS = {
    "idle": "the end of a run that loads the table, sets RUN and sends nothing",
    "60p": "input rows TAPS/2 + 2 to the end of the last row, 10,000 cycles a line",
    "120p": "input rows TAPS/2 + 2 to the end of the last row, 5,000 cycles a line",
}


def read_report(path):
    """Power parts in mW of the standard cells and of the macros, with what the run read."""
    groups = {}
    found = {"macro_lines": [], "instance_power": {}}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if line.startswith("macro:") and len(fields) >= 2:
                pairs = dict(field.split("=", 1) for field in fields[2:] if "=" in field)
                found["macro_lines"].append((fields[1], pairs))
            elif line.startswith("activity_duration:") and len(fields) >= 2:
                found["duration"] = fields[1]
            elif len(fields) == 5 and all(NUMBER.fullmatch(field) for field in fields[:4]):
                found["instance_power"][fields[4].replace("\\", "")] = float(fields[3]) * 1e3
            elif line.startswith(("parasitics:", "activity:", "database:")):
                found[fields[0][:-1]] = line.split(":", 1)[1].strip()
            elif line.startswith("window:") and len(fields) >= 3:
                found["window"] = (float(fields[1]), float(fields[2]))
            elif line.startswith("period:"):
                found["period"] = float(fields[1])
            elif line.startswith("pins:"):
                found["pins"] = int(fields[1])
            elif line.startswith("Annotated") and fields[-2:] == ["pin", "activities."]:
                found["annotated"] = int(fields[1])
            elif fields and fields[0] in GROUPS + ("Macro", "Total") and len(fields) >= 5:
                groups[fields[0]] = [float(value) * 1e3 for value in fields[1:5]]
    needed = ("parasitics", "activity", "window", "period", "pins", "annotated")
    missing = [name for name in GROUPS + ("Macro", "Total") if name not in groups]
    missing += [name for name in needed if name not in found]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} line in the power report")
    # Pins without activity would fall back to a default toggle rate and hide a bad file.
    if found["annotated"] < ANNOTATED_MIN_PCT / 100.0 * found["pins"]:
        raise ValueError(f"{path}: activity on {found['annotated']} of {found['pins']} pins")

    cells = [sum(groups[name][index] for name in GROUPS) for index in range(len(PARTS))]
    found["cells"] = dict(zip(PARTS, cells))
    found["macros"] = dict(zip(PARTS, groups["Macro"]))
    found["report"] = path
    return found


def macro_kinds(report):
    """Mean clock and access rates and summed power of each macro kind in one window.

    The clock rate is rising edges at the macro clock pin per clk cycle, from the SAIF toggle
    count, and the access rate the share of the window with the chip enable high."""
    path = report["report"]
    activity = Path(report["activity"]).name
    if not report["macro_lines"]:
        raise ValueError(f"{path}: no macro lines in the power report")
    try:
        duration = float(report.get("duration", "none"))
    except ValueError:
        raise ValueError(f"{path}: no duration of {activity}") from None
    window = (report["window"][1] - report["window"][0]) * 1000.0
    if abs(duration - window) > report["period"]:
        raise ValueError(f"{path}: {activity} lasts {duration:.0f} ps, the window {window:.0f} ps")
    cycles = duration / report["period"]

    kinds = {kind: {"macros": 0, "clock": 0.0, "access": 0.0, "power": 0.0} for kind, _ in MACRO_KINDS}
    for name, pairs in report["macro_lines"]:
        kind = next((kind for kind, prefix in MACRO_KINDS if name.startswith(prefix)), None)
        if kind is None:
            raise ValueError(f"{path}: macro {name} is of no known kind")
        counts = {}
        for key in MACRO_COUNTS:
            pin = pairs.get("enable_pin" if key.startswith("enable") else "clock_pin", "?")
            value = pairs.get(key)
            if value in (None, "none"):
                raise ValueError(f"{path}: no activity on {name}/{pin} in {activity}")
            if not value.isdigit():
                raise ValueError(f"{path}: {key} of {name} cannot be parsed: {value}")
            counts[key] = int(value)

        # The report must have charged the clock pin with the counts of the file.
        expected = counts["clock_toggles"] / duration * 1e12
        try:
            used = float(pairs.get("used_density", "none"))
        except ValueError:
            raise ValueError(f"{path}: used density of {name} cannot be parsed") from None
        if pairs.get("used_origin") == "clock" or abs(used - expected) > DENSITY_TOLERANCE * max(expected, 1.0):
            raise ValueError(f"{path}: {name} clock pin charged at {used:.5e}/s from "
                             f"{pairs.get('used_origin')}, {activity} gives {expected:.5e}/s")

        clock = counts["clock_toggles"] / 2.0 / cycles
        access = counts["enable_high"] / duration
        if clock > 1.0 + 1.0 / cycles or access > 1.0:
            raise ValueError(f"{path}: {name} has clock rate {clock:.4f} and access rate {access:.4f}")
        if name not in report["instance_power"]:
            raise ValueError(f"{path}: no power of macro {name}")
        figures = kinds[kind]
        figures["macros"] += 1
        figures["clock"] += clock
        figures["access"] += access
        figures["power"] += report["instance_power"][name]

    if len(report["instance_power"]) != len(report["macro_lines"]):
        raise ValueError(f"{path}: power of {len(report['instance_power'])} instances "
                         f"for {len(report['macro_lines'])} macros")
    total = sum(figures["power"] for figures in kinds.values())
    group = report["macros"]["total"]
    if abs(total - group) > MACRO_SUM_TOLERANCE * group:
        raise ValueError(f"{path}: macro powers add to {total:.3f} mW, the Macro group is {group:.3f} mW")
    for kind, figures in kinds.items():
        if figures["macros"] == 0:
            raise ValueError(f"{path}: no {kind} macro")
        figures["clock"] /= figures["macros"]
        figures["access"] /= figures["macros"]
    return kinds


def table(title, header, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    for index, row in enumerate([header] + rows):
        cells = [str(cell).ljust(width) for cell, width in zip(row, widths)]
        if index < 2:
            lines.append("   " + rule)
        lines.append("   " + "  ".join(cells).rstrip())
    lines += ["   " + rule, ""]
    return lines


def summary(block, reports, clock_gating, estimate):
    p120 = reports["120p"]["cells"]["total"]
    first = reports["120p"]
    title = f"{block} power at TT"
    lines = [
        title,
        "=" * len(title),
        "",
        f"Database: {first['database']}",
        f"Parasitics: {first['parasitics']}{estimate}",
        f"Clock gating: {clock_gating}",
        "",
    ]

    rows = []
    for workload in WORKLOADS:
        cells = reports[workload]["cells"]
        share = f"{100.0 * cells['total'] / p120:.1f}"
        if workload in LIMITS_PCT:
            share += f" (limit {LIMITS_PCT[workload]:.0f})"
        rows.append([workload] + [f"{cells[part]:.3f}" for part in PARTS] + [share])
    lines += table("Standard cells, mW", ["workload", "internal", "switching", "leakage", "total",
                                          "% of 120p"], rows)

    rows = []
    for workload in WORKLOADS:
        cells = reports[workload]["cells"]["total"]
        macros = reports[workload]["macros"]["total"]
        rows.append([workload, f"{macros:.3f}", f"{cells + macros:.3f}", f"{CHANNELS * cells:.3f}",
                     f"{CHANNELS * (cells + macros):.3f}"])
    lines += table("Macros and the chip's four channels, mW",
                   ["workload", "macros (estimate)", "block (estimate)", "4 channels, cells",
                    "4 channels with macros (estimate)"], rows)
    lines += [
        "The macros have typical abstract views only, so their power and every figure that",
        "holds it are estimates. The limits apply to standard cells alone.",
        "",
    ]

    rows = []
    for workload in WORKLOADS:
        for kind, figures in reports[workload]["macro_kinds"].items():
            rows.append([workload, kind, figures["macros"], f"{figures['clock']:.3f}", f"{figures['access']:.3f}",
                         f"{figures['power']:.3f}"])
    lines += table("Macros by kind", ["workload", "kind", "macros", "clock rate", "access rate",
                                      "power (mW, estimate)"], rows)
    lines += [
        "The clock rate is the rising edges at a macro's clock pin per clk cycle, from the",
        "toggle count in the SAIF, and the access rate is the share of the window with ce_in",
        "high. Both are means over the macros of a kind, and the power is their sum. The",
        "report takes each macro clock pin's activity from the SAIF, so a gated macro clock",
        "shows as a clock rate below 1.",
        "",
    ]

    rows = []
    for workload in WORKLOADS:
        report = reports[workload]
        start, end = report["window"]
        cycles = round((end - start) * 1000.0 / report["period"])
        rows.append([workload, f"{start:.1f}", f"{end:.1f}", f"{end - start:.1f}", f"{cycles:,}",
                     Path(report["activity"]).name])
    lines += table("Windows", ["workload", "start (ns)", "end (ns)", "length (ns)", "clk cycles",
                               "activity (SAIF)"], rows)
    for workload in WORKLOADS:
        lines.append(f"- {workload}: {WINDOWS[workload]}, report {Path(reports[workload]['report']).name}")
    lines.append("")
    return "\n".join(lines)


def clock_gating_verdict(path):
    """The clock gating check's verdict line, quoted from its log."""
    if path is None:
        return "not measured"
    try:
        text = Path(path).read_text()
    except OSError:
        return f"no log {path}"
    verdict = re.search(r"^clock_gating: (.*)$", text, re.M)
    return verdict[1] if verdict else f"no verdict in {path}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="block that the summary names")
    parser.add_argument("--idle", required=True, help="power report of the idle workload")
    parser.add_argument("--p60", required=True, help="power report of the UHD 60p workload")
    parser.add_argument("--p120", required=True, help="power report of the UHD 120p workload")
    parser.add_argument("--summary", help="table of the figures to write")
    parser.add_argument("--clock-gating", help="log of the clock gating check, quoted in the table")
    arguments = parser.parse_args()

    try:
        reports = {"idle": read_report(arguments.idle), "60p": read_report(arguments.p60),
                   "120p": read_report(arguments.p120)}
    except (OSError, ValueError) as error:
        print(f"power: FAIL {error}")
        return 1
    macros_failed = False
    try:
        for workload in WORKLOADS:
            reports[workload]["macro_kinds"] = macro_kinds(reports[workload])
    except ValueError as error:
        print(f"power_macros: FAIL {error}")
        macros_failed = True
    idle, p60, p120 = (reports[workload]["cells"]["total"] for workload in WORKLOADS)
    if p120 <= 0.0:
        print("power: FAIL no power at 120p")
        return 1

    # Figures on parasitics from placement are estimates, and say so.
    parasitics = reports["120p"]["parasitics"]
    estimate = "" if parasitics.startswith("extracted") else " (estimate)"
    print(f"power: {idle:.3f} mW idle, {p60:.3f} mW 60p, {p120:.3f} mW 120p at TT, "
          f"parasitics {parasitics}{estimate}")
    for workload in WORKLOADS:
        cells = reports[workload]["cells"]
        macros = reports[workload]["macros"]["total"]
        print(f"power_parts: {workload} cells {cells['internal']:.3f} internal, {cells['switching']:.3f} switching, "
              f"{cells['leakage']:.3f} leakage mW; macros {macros:.3f} mW (estimate)")

    if not macros_failed:
        for workload in WORKLOADS:
            figures = "; ".join(f"{kind} clock {values['clock']:.3f} access {values['access']:.3f} "
                                f"{values['power']:.3f} mW" for kind, values in reports[workload]["macro_kinds"].items())
            print(f"power_macro_kinds: {workload} {figures}")
        count = len(reports["120p"]["macro_lines"])
        print(f"power_macros: PASS clock pins of {count} macros charged from the SAIF in every window")

    if arguments.summary and not macros_failed:
        Path(arguments.summary).write_text(summary(arguments.block, reports, clock_gating_verdict(arguments.clock_gating), estimate))
        print(f"power: table in {arguments.summary}")

    failed = macros_failed
    idle_pct = 100.0 * idle / p120
    verdict = "PASS" if idle_pct <= IDLE_LIMIT_PCT else "FAIL"
    plan = "within" if idle_pct < IDLE_PLAN_PCT else "over"
    print(f"power_idle: {verdict} {idle_pct:.1f}% of 120p{estimate} "
          f"(limit {IDLE_LIMIT_PCT:.0f}%, {plan} the planned {IDLE_PLAN_PCT:.0f}%)")
    failed |= verdict == "FAIL"

    p60_pct = 100.0 * p60 / p120
    verdict = "PASS" if p60_pct <= P60_LIMIT_PCT else "FAIL"
    print(f"power_60p: {verdict} {p60_pct:.1f}% of 120p{estimate} (limit {P60_LIMIT_PCT:.0f}%)")
    failed |= verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
