# ==========================================================================
# summary.py: result table of the mutant miter runs
# ==========================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="tabulate the SymbiYosys runs on the mutant miter")
parser.add_argument("build", help="folder holding the runs")
parser.add_argument("--sby", default="mutants", help="name of the .sby file, without suffix")
parser.add_argument("--runs", nargs="+", required=True)
parser.add_argument("--expect-fail", nargs="*", default=[], help="runs that must end with a counterexample")
parser.add_argument("--table", required=True)
options = parser.parse_args()


def read(path):
    try:
        return open(path).read()
    except OSError:
        return ""


def engine_name(engine, mode, depth):
    if not engine or not mode:
        return "?"
    if engine.group(1).startswith("abc pdr"):
        return "pdr"
    bound = f" {depth.group(1)}" if depth else ""
    return ("bmc" if mode.group(1) == "bmc" else "k-induction") + bound


# --------------------------------------------------------------------------
# One run
# --------------------------------------------------------------------------
def describe(run):
    folder = os.path.join(options.build, f"{options.sby}_{run}")
    config = read(os.path.join(folder, "config.sby"))
    log = read(os.path.join(folder, "logfile.txt"))
    status = read(os.path.join(folder, "status")).split()

    slang = re.search(r"^read_slang .*$", config, re.M)
    parameters = dict(re.findall(r"-G (\w+)=(\w+)", slang.group(0))) if slang else {}
    mutant = re.search(r"correct_mutant(\d+)\.sv", slang.group(0)).group(1) if slang else "?"
    miter = ["shared banks" if parameters.get("SHARED") == "1" else "own banks"]
    if parameters.get("CHECK_WORDS") == "0":
        miter.append("no word check")
    if parameters.get("CHECK_SUM") == "1":
        miter.append("sum")
    engine = re.search(r"^\[engines\]\n(.*)$", config, re.M)
    mode = re.search(r"^mode (\w+)", config, re.M)
    depth = re.search(r"^depth (\d+)", config, re.M)
    limit = re.search(r"^timeout (\d+)", config, re.M)
    elapsed = re.search(r"summary: Elapsed clock time .*\((\d+)\)", log)

    row = {
        "run": run,
        "mutant": mutant,
        "spacing": parameters.get("SPACING", "8"),
        "miter": ", ".join(miter),
        "engine": engine_name(engine, mode, depth),
        "limit": f"{limit.group(1)} s" if limit else "none",
        "time": f"{elapsed.group(1)} s" if elapsed else "?",
    }

    if not status:
        row["result"] = "ERROR: no status, the run did not end"
    elif status[0] == "FAIL":
        steps = sorted({int(step) for step in re.findall(r"failed assertion .* step (\d+)", log)})
        names = sorted({re.sub(r"^\\?g_bank\[\d+\]\.", "", name.split(".", 1)[-1])
                        for name in re.findall(r"failed assertion (\S+)", log)})
        row["result"] = f"FAIL at step {steps[0] if steps else '?'} ({', '.join(names)})"
    elif status[0] == "PASS":
        bounded = mode and mode.group(1) == "bmc"
        row["result"] = f"PASS to depth {depth.group(1) if depth else '?'}, no proof" if bounded else "PROVED"
    elif status[0] in ("TIMEOUT", "UNKNOWN"):
        detail = "no answer within the limit" if status[0] == "TIMEOUT" else "engine gave no answer"
        frames = re.findall(r"engine_0: (\d+) : ", log)
        inductions = re.findall(r"Trying induction in step (\d+)", log)
        bases = re.findall(r"basecase: .*Checking assertions in step (\d+)", log)
        if frames:
            detail += f", pdr frame {frames[-1]}"
        if bases:
            detail += f", base case to step {bases[-1]}"
        if inductions:
            detail += f", induction at step {inductions[-1]}"
        row["result"] = f"UNDECIDED ({detail})"
    else:
        first_error = re.search(r"ERROR: .*", log)
        row["result"] = f"ERROR: {first_error.group(0) if first_error else status[0]}"

    expected = run in options.expect_fail
    row["expected"] = "counterexample" if expected else "any answer"
    if row["result"].startswith("ERROR"):
        row["verdict"] = "MISS"
    elif expected:
        row["verdict"] = "ok" if row["result"].startswith("FAIL") else "MISS"
    else:
        row["verdict"] = "ok"
    return row


# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------
rows = [describe(run) for run in options.runs]
columns = [("run", "Run"), ("mutant", "Mutant"), ("spacing", "Spacing"), ("miter", "Miter"),
           ("engine", "Engine"), ("limit", "Limit"), ("time", "Time"), ("result", "Result"),
           ("expected", "Expected"), ("verdict", "Verdict")]
widths = {key: max(len(title), *(len(row[key]) for row in rows)) for key, title in columns}
lines = ["  ".join(title.ljust(widths[key]) for key, title in columns).rstrip(),
         "  ".join("-" * widths[key] for key, _ in columns)]
lines += ["  ".join(row[key].ljust(widths[key]) for key, _ in columns).rstrip() for row in rows]

misses = [row["run"] for row in rows if row["verdict"] == "MISS"]
undecided = sum(row["result"].startswith("UNDECIDED") for row in rows)
found = sum(row["result"].startswith("FAIL") for row in rows)
if misses:
    lines.append(f"formal_mutants: FAIL: {', '.join(misses)}")
else:
    lines.append(f"formal_mutants: PASS: every expected counterexample found, {found} counterexamples and "
                 f"{undecided} undecided runs in {len(rows)}")

with open(options.table, "w") as table:
    table.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if misses else 0)
