#!/usr/bin/env python3
"""Judge the out-of-context lane runs: every seed at 125 MHz and inside the lane budget."""
import json
import sys
from pathlib import Path

TARGET_MHZ = 125.0

# The release 1.1 lane (2,932 logic cells and 4,353 flip-flops after packing,
# 10 EBRs, 18 multipliers) plus a tenth, rounded down, which is below the
# unit table's 5,000 LUTs
BUDGET = {"TRELLIS_COMB": 3225, "TRELLIS_FF": 4788, "DP16KD": 11, "MULT18X18D": 19}


def main(paths):
    if not paths:
        print("FAIL no reports given")
        return 1
    failed = False
    print(f"{'report':<24} {'loop_clk MHz':>12} " + " ".join(f"{k:>12}" for k in BUDGET))
    for name in paths:
        path = Path(name)
        try:
            report = json.loads(path.read_text())
            fmax = report["fmax"]["loop_clk"]["achieved"]
            used = {k: report["utilization"][k]["used"] for k in BUDGET}
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL {name}: unreadable report ({error!r})")
            failed = True
            continue
        problems = []
        if not fmax >= TARGET_MHZ:
            problems.append(f"loop_clk {fmax:.2f} MHz below {TARGET_MHZ}")
        for kind, limit in BUDGET.items():
            if used[kind] > limit:
                problems.append(f"{kind} {used[kind]} over {limit}")
        print(f"{path.name:<24} {fmax:>12.2f} " + " ".join(f"{used[k]:>12}" for k in BUDGET))
        for problem in problems:
            print(f"FAIL {name}: {problem}")
        failed = failed or bool(problems)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
