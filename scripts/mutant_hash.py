#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutant_hash.py  Output hashes of surviving mutants against the design
# ----------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

HOW_IT_RUNS = """\
MUTANTS is the mutants folder of a sign-off run (build/signoff/mutants), or
a folder laid out the same way. The script reads MUTANTS/mutants.csv and
judges every mutant whose verdict is "survived", plus any given by --also.

The mutated design is taken from the bench build in MUTANTS/bench0. Each run
named in the bench plusargs of design.json is started through its wrapper
MUTANTS/bench0/NAME.sh, where NAME is the plusarg without its leading "+"
(for example bench0/test=workload.sh). The command is the one that sign-off
records in MUTANTS/runs/N.log.cmd, started from the repository root:

  prlimit --fsize=50000000 --core=0 --stack=1000000000 WRAPPER
      +verilator+seed+1 +verilator+rand+reset+1 PLUSARG
      +period_ns=P +signoff_mutant=N

P is the period_ns of the first clock in design.json. The unmutated design
runs with a number just beyond the mutant select of MUTANTS/mutated.v
(signoff_select), because every number inside that range selects a mutation,
drawn or not. --unmutated overrides it.

The bench0 build must contain the testbench that prints OUTPUT HASH. A build
made from an older testbench fails here with "no hash line".

Every run must exit with status 0 and end with BENCH PASS, with the OUTPUT
HASH line just before it. The script exits with 1 if any run cannot start,
crashes, times out, prints no hash line or ends otherwise, or if any judged
mutant's hash differs from the unmutated hash of the same run."""

parser = argparse.ArgumentParser(
    prog="mutant_hash.py",
    description="Compare the output hash of every surviving mutant with the "
                "unmutated design's, run by run.",
    epilog=HOW_IT_RUNS,
    formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("mutants", metavar="MUTANTS", help="sign-off mutants folder")
parser.add_argument("--also", type=int, action="append", default=[], metavar="N",
                    help="judge mutant N as if it had survived (repeatable)")
parser.add_argument("--unmutated", type=int, metavar="N",
                    help="mutant number that runs the design unmutated")
parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                    help="design description (default: design.json of this checkout)")
parser.add_argument("--jobs", type=int, default=2, help="runs at a time (default 2)")
parser.add_argument("--timeout", type=float, default=600.0,
                    help="wall-clock limit of one run in seconds (default 600)")
parser.add_argument("--logs", metavar="DIR", help="keep the output of every run in DIR")
args = parser.parse_args()


def fail(message):
    print(f"mutant_hash.py: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

mutants_dir = os.path.abspath(args.mutants)
bench_dir = os.path.join(mutants_dir, "bench0")

try:
    with open(os.path.join(mutants_dir, "mutants.csv"), newline="") as handle:
        rows = list(csv.DictReader(handle))
    verdicts = {int(row["number"]): row["verdict"] for row in rows}
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read mutants.csv in {mutants_dir}: {error}")

try:
    with open(args.design) as handle:
        design = json.load(handle)
    plusargs = design["bench"]["plusargs"]
    period_ns = design["clocks"][0]["period_ns"]
except (OSError, KeyError, IndexError, ValueError) as error:
    fail(f"cannot read the bench runs of {args.design}: {error}")
if not plusargs:
    fail(f"{args.design} names no bench runs")

judged = sorted(number for number, verdict in verdicts.items() if verdict == "survived")
for number in args.also:
    if number not in verdicts:
        fail(f"--also {number}: no such mutant in mutants.csv")
    if number not in judged:
        judged.append(number)
if not judged:
    fail("no surviving mutant to judge")

unmutated = args.unmutated
if unmutated is None:
    try:
        with open(os.path.join(mutants_dir, "mutated.v")) as handle:
            found = re.search(r"module\s+signoff_select\s*\(\s*output\s*\[(\d+):0\]", handle.read())
    except OSError as error:
        fail(f"cannot read mutated.v for the unmutated number: {error}")
    if not found:
        fail("no signoff_select in mutated.v, give --unmutated")
    unmutated = int(found.group(1)) + 1
if unmutated in verdicts:
    fail(f"unmutated number {unmutated} is a drawn mutant")

wrappers = {}
for plusarg in plusargs:
    wrappers[plusarg] = os.path.join(bench_dir, plusarg.lstrip("+") + ".sh")
    if not os.access(wrappers[plusarg], os.X_OK):
        fail(f"no bench wrapper {wrappers[plusarg]}")

if args.logs:
    os.makedirs(args.logs, exist_ok=True)

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

HASH_LINE = re.compile(r"^OUTPUT HASH ([0-9a-f]{16})$")


def run_bench(job):
    number, plusarg = job
    command = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000",
               wrappers[plusarg], "+verilator+seed+1", "+verilator+rand+reset+1", plusarg,
               f"+period_ns={period_ns}", f"+signoff_mutant={number}"]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, errors="replace",
                                timeout=args.timeout)
        output = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        status = None
    except OSError as error:
        return None, f"cannot run: {error}"

    if args.logs:
        name = f"{plusarg.lstrip('+').replace('=', '_').replace(',', '_')}.{number}.log"
        with open(os.path.join(args.logs, name), "w") as handle:
            handle.write(" ".join(command) + "\n" + output)

    lines = [line.strip() for line in output.splitlines()]
    bench_lines = [k for k, line in enumerate(lines) if line.startswith("BENCH ")]
    hashes = [k for k, line in enumerate(lines) if HASH_LINE.match(line)]
    if status is None:
        problem = f"timed out after {args.timeout:g} s"
    elif status != 0:
        problem = f"exit status {status}"
    elif not hashes:
        problem = "no hash line"
    elif not bench_lines or lines[bench_lines[-1]] != "BENCH PASS":
        problem = lines[bench_lines[-1]] if bench_lines else "no BENCH line"
    elif len(hashes) != 1 or hashes[0] != bench_lines[-1] - 1:
        problem = "hash line not just before the BENCH line"
    else:
        problem = ""
    value = HASH_LINE.match(lines[hashes[-1]]).group(1) if hashes else None
    return value, problem


jobs = [(number, plusarg) for number in [unmutated] + judged for plusarg in plusargs]
with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
    outcomes = dict(zip(jobs, pool.map(run_bench, jobs)))

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

failed = 0
print(f"{'mutant':<10} {'run':<32} {'hash':<16}  result")
for number in [unmutated] + judged:
    label = f"{number} (none)" if number == unmutated else str(number)
    if number in args.also:
        label += "*"
    for plusarg in plusargs:
        value, problem = outcomes[(number, plusarg)]
        reference, _ = outcomes[(unmutated, plusarg)]
        if number == unmutated:
            result = "reference"
        elif value is None or reference is None:
            result = "no comparison"
        elif value == reference:
            result = "equal"
        else:
            result = "differs"
        if problem:
            result += f", {problem}"
        if problem or result.startswith(("differs", "no comparison")):
            failed += 1
        print(f"{label:<10} {plusarg:<32} {value or '-':<16}  {result}")

print()
if args.also:
    print("* caught mutant judged as a survivor (--also)")
print(f"{len(judged)} mutants judged over {len(plusargs)} runs, unmutated number {unmutated}")
if failed:
    print(f"MUTANT HASH FAIL: {failed} of {len(jobs)} runs failed or differ")
    sys.exit(1)
print("MUTANT HASH PASS")
