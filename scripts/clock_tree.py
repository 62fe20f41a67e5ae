# ==========================================================================
# clock_tree.py: insertion delay, skew and SRAM clock alignment
# ==========================================================================

import argparse
import sys

from sessions import read_sessions

parser = argparse.ArgumentParser(description="clock tree figures at the slow and fast corners")
parser.add_argument("tables", nargs="+")
parser.add_argument("--clock", required=True)
parser.add_argument("--max-insertion-ns", type=float, default=3.0)
parser.add_argument("--max-skew-ns", type=float, default=0.6)
parser.add_argument("--sram-window-ns", type=float, default=0.15)
parser.add_argument("--srams", type=int, help="SRAM instances expected")
options = parser.parse_args()

sessions, problems = read_sessions(options.tables)
for problem in problems:
    print(f"  cannot judge: {problem}")

# --------------------------------------------------------------------------
# Insertion delay and skew
# --------------------------------------------------------------------------
# Late arrivals at clock pins
misses = 0
insertion_worst = skew_worst = sram_worst = 0.0
for (mode, corner), session in sorted(sessions.items()):
    arrivals = sorted((late, pin) for clock, pin, _, _, late, _ in session.sinks if clock == options.clock)
    if not arrivals:
        problems.append(f"{mode} {corner} has no sink of {options.clock}")
        print(f"  {mode:<6} {corner:<5} no sink of {options.clock}")
        continue
    (earliest, first), (latest, last) = arrivals[0], arrivals[-1]
    skew = latest - earliest
    insertion_worst = max(insertion_worst, latest)
    skew_worst = max(skew_worst, skew)
    late = latest > options.max_insertion_ns
    wide = skew > options.max_skew_ns
    misses += late + wide
    print(f"  {mode:<6} {corner:<5} {options.clock} {len(arrivals)} sinks: insertion {latest:.3f} ns at {last}"
          f"{' (over)' if late else ''}, skew {skew:.3f} ns to {first}{' (over)' if wide else ''}")

    # ----------------------------------------------------------------------
    # Each SRAM clock pin against its registers
    # ----------------------------------------------------------------------
    ports = {}
    for instance, pin, relation, register, own, other in session.sram:
        ports.setdefault((instance, pin), []).append((abs(other - own), other - own, relation, register))
    instances = {instance for instance, _ in ports}
    if options.srams is not None and len(instances) != options.srams:
        problems.append(f"{mode} {corner} finds {len(instances)} SRAMs with registers, not {options.srams}")
        print(f"  {mode:<6} {corner:<5} {len(instances)} SRAMs with registers, not {options.srams}")
    for (instance, pin), neighbours in sorted(ports.items()):
        gap, signed, relation, register = max(neighbours)
        sram_worst = max(sram_worst, gap)
        outside = gap > options.sram_window_ns
        misses += outside
        side = "later" if signed > 0 else "earlier"
        print(f"  {mode:<6} {corner:<5} {pin}: {len(neighbours)} registers, worst {register} "
              f"{gap:.3f} ns {side} ({relation}){' (over)' if outside else ''}")

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if problems:
    print(f"clock_tree: FAIL: could not judge: {'; '.join(problems)}")
    sys.exit(2)
verdict = "FAIL" if misses else "PASS"
print(f"clock_tree: {verdict}: {options.clock} insertion {insertion_worst:.3f} ns (at most {options.max_insertion_ns:g}), "
      f"skew {skew_worst:.3f} ns (at most {options.max_skew_ns:g}), SRAM to register {sram_worst:.3f} ns "
      f"(at most {options.sram_window_ns:g}), corners: {len(sessions)}")
sys.exit(1 if misses else 0)
