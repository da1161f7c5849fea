#!/usr/bin/env python3
"""Timing excerpt for runs/ from the reports of make views."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("fast", "FF"))
PATH_LINES = 12


class ReportError(Exception):
    pass


def shown(path):
    path = os.path.abspath(path)
    if path.startswith(ROOT + os.sep):
        return os.path.relpath(path, ROOT)
    return path


def read_report(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing report {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    report = {"inputs": {}, "summary": {}, "paths": {}}
    title = re.fullmatch(r"Timing of (\S+), mode (\S+), corner (\S+) \((\S+)\)", lines[0] if lines else "")
    if not title:
        raise ReportError(f"{path}: no title line")
    report["level"], report["mode"], report["corner"], report["process"] = title.groups()

    section = None
    path_lines = []
    for number, line in enumerate(lines[1:], start=2):
        heading = re.fullmatch(r"== (.+)", line)
        if heading:
            if section and section.startswith("worst "):
                report["paths"][section.split()[1]] = path_lines
            section = heading.group(1)
            path_lines = []
            if section == "end":
                break
            if section not in ("summary", "worst setup paths", "worst hold paths"):
                raise ReportError(f"{path}:{number}: unknown section {section}")
            continue
        if section is None:
            if not line:
                continue
            field = re.fullmatch(r"(netlist|parasitics|constraints|tile view|annotation) +(.+)", line)
            if not field:
                raise ReportError(f"{path}:{number}: unparsed line: {line}")
            report["inputs"][field.group(1)] = field.group(2)
        elif section == "summary":
            if not line or line.startswith("check "):
                continue
            row = re.fullmatch(r"(setup|hold) +(.+?) +(-?[\d.]+) +(-?[\d.]+) +(\d+)", line)
            if not row:
                raise ReportError(f"{path}:{number}: unparsed summary line: {line}")
            check, group, wns, tns, failing = row.groups()
            report["summary"][(check, group)] = (float(wns), float(tns), int(failing))
        else:
            path_lines.append(line)
    if section != "end":
        raise ReportError(f"{path}: report ends before its last section")
    for check in ("setup", "hold"):
        if (check, "all") not in report["summary"]:
            raise ReportError(f"{path}: no {check} total in the summary")
        if check not in report["paths"]:
            raise ReportError(f"{path}: no worst {check} path")
    for name in ("netlist", "parasitics", "constraints", "annotation"):
        if name not in report["inputs"]:
            raise ReportError(f"{path}: no {name} line")
    return report


def worst_path(report, check, path):
    lines = report["paths"][check]
    start = end = slack = None
    for number, line in enumerate(lines):
        found = re.match(r"Startpoint: (\S+)", line)
        if found:
            start = found.group(1)
        found = re.match(r"Endpoint: (\S+)", line)
        if found:
            end = found.group(1)
        found = re.fullmatch(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if found:
            slack = float(found.group(1))
            slack_line = line
            lines = lines[:number + 1]
            break
    arrival = [index for index, line in enumerate(lines) if line.rstrip().endswith("data arrival time")]
    header = [index for index, line in enumerate(lines) if line.lstrip().startswith("Fanout")]
    if start is None or end is None or slack is None or not arrival or not header:
        raise ReportError(f"{path}: cannot read the worst {check} path")
    first = max(header[0] + 2, arrival[0] - (PATH_LINES - 3))
    shown_lines = [lines[header[0]]] + lines[first:arrival[0] + 1] + [slack_line]
    return start, end, slack, shown_lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        reports = {}
        for mode in MODES:
            for corner, _ in CORNERS:
                path = os.path.join(args.reports, f"{mode}_{corner}.rpt")
                report = read_report(path)
                if (report["level"], report["mode"], report["corner"]) != (args.level, mode, corner):
                    raise ReportError(f"{path}: holds {report['level']} {report['mode']} {report['corner']}")
                reports[mode, corner] = (path, report)
    except ReportError as error:
        print(f"excerpt: {error}")
        return 1

    first = reports["func", "slow"][1]
    title = f"Timing of {args.level} at hand-off"
    text = [title, "=" * len(title), ""]
    text.append(f"Generated by ``flow/views/excerpt.py`` (``make views-excerpts``) from the timing reports "
                f"that ``make views`` wrote for run \"{args.run}\". Edit the script, not this file.")
    text.append("")
    text.append("The reports time the sign-off netlist with the parasitics that sign-off extracted, "
                "the constraints of each mode as sign-off reads them, propagated clocks and the "
                "derates of the SDC. The full reports and the worst paths stand beside the views in "
                f"``{args.level}/reports/``.")
    text.append("")
    text.append("Databases:")
    text.append("")
    text.append(f"- netlist ``{shown(first['inputs']['netlist'])}``")
    for corner, process in CORNERS:
        report = reports["func", corner][1]
        text.append(f"- parasitics at {process} ``{shown(report['inputs']['parasitics'])}``, "
                    f"{report['inputs']['annotation']}")
    text.append(f"- constraints ``{shown(first['inputs']['constraints'])}``")
    for corner, process in CORNERS:
        report = reports["func", corner][1]
        if "tile view" in report["inputs"]:
            text.append(f"- tile view at {process} ``{shown(report['inputs']['tile view'])}``")
    text.append("")

    heading = "Slack per mode and corner"
    text += [heading, "-" * len(heading), ""]
    columns = ("Mode", "Corner", "Check", "WNS (ps)", "TNS (ps)", "Failing endpoints")
    rows = []
    for mode in MODES:
        for corner, process in CORNERS:
            summary = reports[mode, corner][1]["summary"]
            for check in ("setup", "hold"):
                wns, tns, failing = summary[check, "all"]
                rows.append((mode, process, check, f"{wns:.1f}", f"{tns:.1f}", str(failing)))
    widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    text.append(rule)
    text.append("  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip())
    text.append(rule)
    for row in rows:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    text.append("")

    heading = "Worst paths"
    text += [heading, "-" * len(heading), ""]
    for mode in MODES:
        for check, corner, process in (("setup", "slow", "SS"), ("hold", "fast", "FF")):
            path, report = reports[mode, corner]
            try:
                start, end, slack, lines = worst_path(report, check, path)
            except ReportError as error:
                print(f"excerpt: {error}")
                return 1
            wns = report["summary"][check, "all"][0]
            if abs(slack - wns) > 0.05:
                print(f"excerpt: {path}: the worst {check} path has {slack} ps, the summary {wns} ps")
                return 1
            text.append(f"Mode {mode}, {check} at {process}: {slack:.1f} ps from ``{start}`` to ``{end}``.")
            text.append("")
            text.append("::")
            text.append("")
            text += ["  " + line.rstrip() for line in lines]
            text.append("")

    with open(args.output + ".new", "w") as handle:
        handle.write("\n".join(text).rstrip() + "\n")
    os.replace(args.output + ".new", args.output)
    print(f"excerpt: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
