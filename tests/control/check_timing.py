#!/usr/bin/env python3
"""Check nextpnr out-of-context reports against the clock targets, a third above each."""
import argparse
import collections
import json
import pathlib
import re
import sys

TARGETS = {
    "sys_clk": 125.0, "rgmii_rxc": 125.0, "dac_sclk": 125.0, "osc_clk": 178.0,
    "shot_sclk": 125.0, "ifm_sclk": 80.0, "loop_clk": 93.75, "sram_clk": 150.0,
}
MARGIN = 4.0 / 3.0


def check_seed(log):
    """Print one line per clock and return whether every clock met its target."""
    name = pathlib.Path(log).name
    report = pathlib.Path(log.replace(".log", ".report.json"))
    status = pathlib.Path(log.replace(".log", ".status"))
    if not report.exists():
        print(f"FAIL {name}: report missing")
        return False
    fmax = json.loads(report.read_text()).get("fmax", {})
    if not fmax:
        print(f"FAIL {name}: no clock in report")
        return False
    met = True
    for clock, figures in sorted(fmax.items()):
        base = clock.split("$")[0]
        if base not in TARGETS:
            print(f"FAIL {name}: clock {clock} has no target")
            met = False
            continue
        target = TARGETS[base] * MARGIN
        achieved = figures["achieved"]
        verdict = "ok  " if achieved >= target else "FAIL"
        met &= achieved >= target
        print(f"{verdict} {name}: {clock} {achieved:.1f} MHz, target {target:.1f} MHz")
    # nextpnr also stops with an error for reasons other than timing
    code = status.read_text().strip() if status.exists() else "missing"
    if met and code != "0":
        print(f"FAIL {name}: nextpnr exit status {code} with every clock met")
        met = False
    return met


parser = argparse.ArgumentParser()
parser.add_argument("--seed", type=int, required=True, help="committed seed")
parser.add_argument("logs", nargs="+")
arguments = parser.parse_args()

results = collections.defaultdict(dict)
for log in arguments.logs:
    match = re.search(r"(\w+)_seed(\d+)\.log$", log)
    if not match:
        print(f"FAIL {log}: not a seed log")
        results["?"][0] = False
        continue
    results[match.group(1)][int(match.group(2))] = check_seed(log)

failed = False
for unit, seeds in sorted(results.items()):
    committed = seeds.get(arguments.seed, False)
    others = [seed for seed in seeds if seed != arguments.seed]
    passing_others = [seed for seed in others if seeds[seed]]
    unit_ok = committed and (not others or passing_others)
    failed |= not unit_ok
    if arguments.seed not in seeds:
        verdict = "was not run"
    else:
        verdict = "meets every target" if committed else "misses a target"
    print(f"{'ok  ' if unit_ok else 'FAIL'} {unit}: committed seed {arguments.seed} {verdict}, "
          f"{len(passing_others)} of {len(others)} other seeds meet every target")
sys.exit(1 if failed else 0)
