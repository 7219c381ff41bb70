#!/usr/bin/env python3
"""Compare endpoint slack between two stages of one level, by class of endpoint."""
import argparse
import pathlib
import re
import statistics
import sys

LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
GROUP = re.compile(r"^(max|min)_delay/(setup|hold) group (\S+)$")
SKIPPED = re.compile(r"^($|\[WARNING|Required|Endpoint|-+$|No paths found)")


class ReportError(Exception):
    pass


def endpoint_class(pin, cell):
    if cell == "output":
        return "port " + re.sub(r"\[.*$", "", pin).split("_")[0] + "_*"
    if cell == "fec_phy":
        return "partition input"
    if cell.startswith("fakeregfile"):
        return "register file"
    if re.match(r"S?DF", cell):
        return "flop " + pin.rsplit("/", 1)[-1]
    return "cell " + cell


def read_report(path):
    """Every endpoint's slack in ps, keyed by clock group and pin; a line of no known form fails."""
    slacks = {}
    group = None
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    for number, text in enumerate(path.read_text().splitlines(), 1):
        line = text.strip()
        match = GROUP.match(line)
        if match:
            group = match.group(3)
            continue
        match = LINE.match(line)
        if match:
            if group is None:
                raise ReportError(f"{path}:{number}: endpoint before any group")
            pin, cell = match.group(1), match.group(2)
            slacks[(group, pin)] = (cell, float(match.group(5)))
            continue
        if not SKIPPED.match(line):
            raise ReportError(f"{path}:{number}: unparsed line: {text}")
    if group is None:
        raise ReportError(f"{path}: no group")
    return slacks


def compare(before, after, limit):
    classes = {}
    for key, (cell, slack_before) in before.items():
        if key not in after:
            continue
        slack_after = after[key][1]
        if min(slack_before, slack_after) > limit:
            continue
        name = f"{key[0]} {endpoint_class(key[1], cell)}"
        classes.setdefault(name, []).append((slack_before - slack_after, slack_before, slack_after, key[1]))
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="report prefix of the earlier stage")
    parser.add_argument("after", help="report prefix of the later stage")
    parser.add_argument("--limit", type=float, default=100.0,
                        help="only endpoints within this slack (ps) at either stage")
    args = parser.parse_args()
    for check in ("setup", "hold"):
        try:
            before = read_report(pathlib.Path(f"{args.before}.{check}.rpt"))
            after = read_report(pathlib.Path(f"{args.after}.{check}.rpt"))
        except ReportError as error:
            print(f"stage_shift: {error}", file=sys.stderr)
            return 1
        classes = compare(before, after, args.limit)
        print(f"{check.upper()}: slack lost from {args.before} to {args.after} (ps), endpoints within "
              f"{args.limit:.0f} ps at either stage")
        print(f"  {'class':40s} {'count':>6s} {'worst before':>12s} {'worst after':>11s} {'median loss':>11s} "
              f"{'95% loss':>8s} {'max loss':>8s}  endpoint of max loss")
        for name in sorted(classes):
            rows = classes[name]
            losses = sorted(row[0] for row in rows)
            high = losses[min(len(losses) - 1, int(0.95 * len(losses)))]
            worst = max(rows)
            print(f"  {name:40s} {len(rows):6d} {min(r[1] for r in rows):12.1f} {min(r[2] for r in rows):11.1f} "
                  f"{statistics.median(losses):11.1f} {high:8.1f} {worst[0]:8.1f}  {worst[3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
