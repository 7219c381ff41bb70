import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("levels", nargs="+", help="LEVEL=CHECK,CHECK,...")
arguments = parser.parse_args()

# A check without a result did not finish: a crash, a time-out or a level without its routed database.
lines = []
failed = 0
for entry in arguments.levels:
    level, checks = entry.split("=")
    database = pathlib.Path(f"build/{level}/12_route_check.odb")
    for check in checks.split(","):
        result = pathlib.Path(f"build/own/{level}/{check}.result")
        if not database.is_file():
            status, figure, limit = "FAIL", f"not run: no {database}", ""
        elif not result.is_file():
            status, figure, limit = "FAIL", f"no result: see build/own/{level}/{check}.log", ""
        else:
            words = result.read_text().rstrip("\n").split("\t")
            if len(words) != 3 or words[0] not in ("PASS", "FAIL"):
                words = ["FAIL", f"unreadable result {result}", ""]
            status, figure, limit = words
        failed += status != "PASS"
        lines.append(f"{status}  {level:8}  {check:15}  {figure}" + (f"  (limit: {limit})" if limit else ""))

pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
