# ==========================================================================
# timing_summary.py: derated WNS and TNS of every mode and corner
# ==========================================================================

import argparse
import sys

from sessions import read_sessions

parser = argparse.ArgumentParser(description="setup and hold slack of every mode and corner")
parser.add_argument("tables", nargs="+")
options = parser.parse_args()

sessions, problems = read_sessions(options.tables)

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------
# Slack table
print(f"  {'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} {'unannotated':>12}")
for (mode, corner), session in sorted(sessions.items()):
    figures = []
    for check in ("setup", "hold"):
        worst, total = session.slack.get(check, (None, None))
        if worst is None or abs(worst) > 1e6:
            problems.append(f"{mode} {corner} has no {check} path")
            figures += ["untimed", "untimed"]
        else:
            figures += [f"{worst:.3f}", f"{total:.3f}"]
    print(f"  {mode:<6} {corner:<6} {figures[0]:>10} {figures[1]:>10} {figures[2]:>10} {figures[3]:>10} {session.unannotated:>12}")
print()
print(f"  {'mode':<6} {'corner':<6} {'check':<6} {'slack':>7}  {'clock':<9} path")
for (mode, corner), session in sorted(sessions.items()):
    for check in ("setup", "hold"):
        if check in session.paths:
            start, end, clock, slack = session.paths[check]
            print(f"  {mode:<6} {corner:<6} {check:<6} {slack:7.3f}  {clock:<9} {start} to {end}")
for problem in problems:
    print(f"  not timed: {problem}")

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if problems:
    print(f"timing_summary: FAIL: not timed: {len(problems)} of {len(options.tables)} modes and corners")
    sys.exit(2)
setup = min(session.slack["setup"][0] for session in sessions.values())
hold = min(session.slack["hold"][0] for session in sessions.values())
print(f"timing_summary: PASS: all {len(sessions)} modes and corners timed, worst setup {setup:.3f} ns, worst hold {hold:.3f} ns (slack is judged by sign-off)")
