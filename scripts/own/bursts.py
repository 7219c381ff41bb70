import argparse
import datetime
import hashlib
import json
import os
import pathlib
import re
import subprocess
import time

from common import CannotRun, finish, guarded, need

parser = argparse.ArgumentParser()
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--phy-netlist", required=True)
parser.add_argument("--design", default="designs/fec_tile.json")
parser.add_argument("--tests", nargs="+", default=["sustained", "burst", "workload"])
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--compile-timeout", type=int, default=3600)
parser.add_argument("--run-timeout", type=int, default=120)
arguments = parser.parse_args()
LIMIT = "every burst run ends with BENCH PASS and prints its BURST lines"
LIBRARY_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
out = pathlib.Path(arguments.out)

# The measured parts that each run prints, and the figure that only the workload gives.
PARTS = {"sustained": ["sustained"], "burst": ["burst", "burst overflow"], "workload": ["workload"]}
INTERVAL_FIGURE = "decode_interval_cycles"

LINES = {
    "count": r"codewords in error (\d+), corrected (\d+), uncorrectable (\d+)",
    "decode": r"decode without waiting (\d+) to (\d+) cycles, longest wait (\d+) cycles, "
              r"longest syndrome to correction write (\d+) cycles, least slack to the read (-?\d+) cycles",
    "queue": r"deepest queue occupancy (\d+) of (\d+) entries, overflow drops (\d+), late drops (\d+), "
             r"model agrees with link_rx on (\d+) of (\d+) codewords",
}


def run(name, command, log, timeout):
    """Run a tool into its log and return its wall time; a failure or time-out cannot be judged."""
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{name} timed out after {timeout} s, see {log}")
    if code != 0:
        raise CannotRun(f"{name} ended with status {code}, see {log}")
    return time.monotonic() - start


# CELL MODELS
# Yosys writes every cell of the kit's Liberty as logic, but read_liberty skips the clock gates, whose
# state is a statetable. Their model is a latch that is open while CLK is low.
# Cells have no delay, and flops need none against races on the zero-delay clock tree, because
# Verilator settles the tree's buffers and gates before any flop that they clock takes its new value.
def write_models(path):
    libraries = []
    for group in LIBRARY_GROUPS:
        for flavour in ("LVT", "RVT", "SLVT"):
            found = sorted(LIBRARY_DIR.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise CannotRun(f"no {group} {flavour} Liberty in {LIBRARY_DIR}")
            libraries.append(found[0])
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    run("yosys", ["yosys", "-q", "-p", f"{script} write_verilog -noattr {path}"], out / "bursts_models.log", 600)

    gates = set()
    for library in libraries:
        if "_SEQ_" in library.name:
            gates.update(re.findall(r"cell \((ICG\w+)\)", library.read_text(errors="replace")))
    if not gates:
        raise CannotRun("no clock gate cell in the SEQ Liberty")
    models = [f"""module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
""" for name in sorted(gates)]
    with open(path, "a") as models_file:
        models_file.write("\n" + "\n".join(models))
    return set(re.findall(r"^module (\w+)", need(path).read_text(), re.M))


# NETLISTS
# A netlist is copied before it is read, so that a flow run writing it meanwhile cannot change what
# is simulated. Instances that share a name with a net are renamed, since Verilog allows neither.
def simulated(netlist, name):
    netlist = need(netlist)
    stamp = datetime.datetime.fromtimestamp(netlist.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
    text = netlist.read_text()
    digest = hashlib.md5(text.encode()).hexdigest()
    print(f"netlist {netlist}: written {stamp}, md5 {digest}")
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))
    clashes = [instance for instance in re.findall(r"^\s*\w+\s+(\w+)\s*\(", text, re.M) if instance in nets]
    for instance in clashes:
        text = re.sub(rf"^(\s*\w+\s+){instance}(\s*\()", rf"\g<1>{instance}_cell\2", text, count=1, flags=re.M)
    if clashes:
        print(f"{netlist}: {len(clashes)} instances named as nets, renamed (first {clashes[0]})")
    copy = out / f"bursts_{name}.v"
    copy.write_text(text)
    cells = set(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", text, re.M)) - {"module"}
    return copy, cells, f"{netlist} ({stamp}, md5 {digest})"


# RESULTS
def burst_lines(log, test):
    text = log.read_text(errors="replace")
    lines = text.splitlines()
    problems = []
    bench = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
    if not bench or bench[-1] != "BENCH PASS":
        problems.append("the run does not end with BENCH PASS")
    problems += [line.strip() for line in lines
                 if "BENCH FAIL" in line or "%Error" in line or line.startswith("ERROR")]
    figures = {}
    for part in PARTS[test]:
        figures[part] = {}
        for key, pattern in LINES.items():
            match = re.search(rf"^BURST {part}: {pattern}", text, re.M)
            if not match:
                problems.append(f"no BURST {part} line with the {key} figures")
                continue
            figures[part][key] = [int(value) for value in match.groups()]
    interval = re.search(rf"^FIGURE {INTERVAL_FIGURE} (\S+)", text, re.M)
    if test == "workload":
        if not interval:
            problems.append(f"no FIGURE {INTERVAL_FIGURE}")
        else:
            figures["workload"]["interval"] = interval[1]
    return figures, problems


def table(rows):
    header = ["run", "sent", "corrected", "uncorrectable", "decode", "longest write", "deepest queue",
              "interval"]
    body = [header] + rows
    widths = [max(len(row[column]) for row in body) for column in range(len(header))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body)


def check():
    out.mkdir(parents=True, exist_ok=True)
    for stale in ["bursts.txt"] + [f"bursts_{test}.log" for test in PARTS]:
        (out / stale).unlink(missing_ok=True)

    # BENCH FROM THE DESIGN FILE
    design = json.loads(need(arguments.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    plusargs = {}
    for entry in bench["plusargs"]:
        match = re.match(r"\+test=(\w+)", entry)
        if match and match[1] in arguments.tests:
            plusargs.setdefault(match[1], entry.split())
    missing = [test for test in arguments.tests if test not in plusargs or test not in PARTS]
    if missing:
        raise CannotRun(f"{arguments.design} gives no bench run for {', '.join(missing)}")
    for data in bench["data"]:
        need(data)
    packages = [need(path) for path in design["files"]
                if re.search(r"^\s*package\b", need(path).read_text(), re.M)]
    memories = [need(model) for macro in design["macros"] for model in macro.get("model", [])]

    # SOURCES
    models = write_models(out / "bursts_cells.v")
    tile, tile_cells, tile_source = simulated(arguments.tile_netlist, "tile")
    phy, phy_cells, phy_source = simulated(arguments.phy_netlist, "phy")
    modules = models | {"fec_phy"} | {macro["name"] for macro in design["macros"]}
    unknown = sorted((tile_cells | phy_cells) - modules)
    if unknown:
        raise CannotRun(f"no model for {len(unknown)} cells ({', '.join(unknown[:5])})")
    print(f"cells: {len(tile_cells | phy_cells)} kinds, all with a model")

    # BUILD
    # The bench reads its data relative to the checkout, so it is built and run from there.
    binary = out / "bursts_obj" / "bursts_sim"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-j", str(arguments.jobs), "--top-module", bench["top"], "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", str(out / "bursts_obj"), "-o", "bursts_sim"]
    command += [f"-I{directory}" for directory in design.get("inc", []) + bench.get("inc", [])]
    command += [str(path) for path in packages] + [str(need(path)) for path in bench["files"]]
    command += [str(path) for path in memories] + [str(out / "bursts_cells.v"), str(tile), str(phy)]
    seconds = run("verilator", command, out / "bursts_compile.log", arguments.compile_timeout)
    print(f"build: {seconds:.0f} s")
    need(binary)

    # RUNS
    # Every run starts from random flop, memory and bench state (seed fixed), so that only reset
    # brings the netlist to order, as on silicon. Output is line-buffered, so that a run stopped at
    # its time-out still leaves the bench's errors in its log.
    rows, failures, times = [], [], []
    for test in arguments.tests:
        log = out / f"bursts_{test}.log"
        options = plusargs[test] + [f"+period_ns={period}", "+verilator+rand+reset+2",
                                    f"+verilator+seed+{arguments.seed}"]
        try:
            seconds = run("simulation", ["stdbuf", "-oL", str(binary.resolve())] + options, log,
                          arguments.run_timeout)
        except CannotRun as problem:
            first = next((line.strip() for line in log.read_text(errors="replace").splitlines()
                          if line.startswith("ERROR")), "no bench error printed")
            failures.append(f"{test}: {problem} ({first})")
            print(f"run {' '.join(options)}: FAIL")
            continue
        times.append(f"{test} {seconds:.1f} s")
        figures, problems = burst_lines(log, test)
        failures += [f"{test}: {problem}" for problem in problems]
        for part, found in figures.items():
            if len(found) < len(LINES):
                continue
            sent, corrected, uncorrectable = found["count"]
            fastest, slowest, longest = found["decode"][0], found["decode"][1], found["decode"][3]
            deepest, entries = found["queue"][:2]
            rows.append([part, str(sent), str(corrected), str(uncorrectable), f"{fastest} to {slowest}",
                         str(longest), f"{deepest} of {entries}", found.get("interval", "-")])
        print(f"run {' '.join(options)}: {seconds:.1f} s, {'FAIL' if problems else 'pass'}")

    # TABLE
    notes = [f"tile netlist: {tile_source}", f"partition netlist: {phy_source}",
             f"run times: {', '.join(times) or 'none'}", "",
             "Decode is without waiting, from the syndrome to the last masked write. Longest write is the",
             "longest syndrome to correction write, waiting included. Both are in core cycles.", ""]
    text = "\n".join(notes) + table(rows) + "\n"
    if failures:
        text += "\nFAILED\n" + "\n".join(failures) + "\n"
    (out / "bursts.txt").write_text(text)
    print(text)
    passed = not failures and len(rows) == sum(len(PARTS[test]) for test in arguments.tests)
    figure = f"{len(arguments.tests) - len({failure.split(':')[0] for failure in failures})} of " \
             f"{len(arguments.tests)} runs pass on the netlists ({', '.join(arguments.tests)})"
    finish(out, "bursts", passed, figure, LIMIT)


guarded(out, "bursts", LIMIT, check)
