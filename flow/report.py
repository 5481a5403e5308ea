#!/usr/bin/env python3
"""Summarize a full-size run and fail on any missed clock or missing section."""
import argparse
import json
import re
import sys

import sram_capture

# Register clocks and their targets, MHz (nets as named after synthesis)
LOGIC_CLOCKS = {
    "loop_clk": 93.75,
    "sys_clk": 125.0,
    "sram_core_clk": 150.0,
    "dac_sclk": 125.0,
    "shot_sclk": 125.0,
    "ifm_sclk": 80.0,
    "rgmii_rxc": 125.0,
    "osc_clk": 178.0,
}

# Edge clocks reach only the I/O gearing, so nextpnr lists them only as constraints
EDGE_CLOCKS = {
    "dac_eclk": 250.0,
    "shot_eclk": 250.0,
    "ifm_eclk": 160.0,
}

# Unit table of the architecture: instance prefixes, LUTs, RAMs, multipliers
UNIT_TABLE = [
    ("Shot link receiver", ("shot_link.",), 2500, 12, 0),
    ("Interferometer receiver and predictor", ("ifm_receiver.", "predictor."), 2500, 2, 12),
    ("Dispatcher and table prefetch", ("dispatch_unit.",), 3000, 8, 0),
    ("Lane 0", ("lanes[0].",), 5000, 10, 18),
    ("Lane 1", ("lanes[1].",), 5000, 10, 18),
    ("Lane 2", ("lanes[2].",), 5000, 10, 18),
    ("Lane 3", ("lanes[3].",), 5000, 10, 18),
    ("Manager and SRAM controller", ("manager.", "sram_controller."), 4500, 14, 0),
    ("Reorder, apply, DAC link", ("apply.", "dac_link."), 4500, 32, 6),
    ("Control", ("control_unit.",), 4500, 8, 0),
    ("Capture and counters", ("capture_unit.", "link_state."), 2000, 16, 0),
]

DEVICE = {"TRELLIS_COMB": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156, "TRELLIS_IO": 365}
ESTIMATE = {"LUT": 43500, "DP16KD": 132, "MULT18X18D": 90}


def clock_name(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


FABRIC_WIRE = re.compile(r"^([HV]\d\d[NSEWTB]\d{4}|J?[A-DM]\d|JF\d|JQ\d)$")


def wire_of(pip_tile, relative):
    """Resolve a pip end such as '-124_-46_G_X' against its tile 'X124/Y46'."""
    x, y = (int(v[1:]) for v in pip_tile.split("/")[:2])
    dx, dy, name = relative.split("_", 2)
    return f"X{x + int(dx)}/Y{y + int(dy)}/{name}"


def eclk_source_chain(module, eclk_net):
    """Wires from the driver of an ECLKSYNCB's input to its ECLKI pin."""
    bits = module["netnames"].get(eclk_net, {}).get("bits")
    for cell in module["cells"].values():
        if cell["type"] != "ECLKSYNCB" or cell["connections"].get("ECLKO") != bits:
            continue
        source_bits = cell["connections"]["ECLKI"]
        for net in module["netnames"].values():
            if net["bits"] != source_bits or "ROUTING" not in net.get("attributes", {}):
                continue
            fields = net["attributes"]["ROUTING"].split(";")
            driver = {}
            for index in range(0, len(fields) - 2, 3):
                wire, pip = fields[index], fields[index + 1]
                if pip:
                    tile = "/".join(pip.split("/")[:2])
                    source = pip.split("/", 2)[2].split("->")[0]
                    driver[wire] = wire_of(tile, source)
            sinks = [wire for wire in driver if wire.endswith("ECLKI_ECLKSYNC0") or wire.endswith("ECLKI_ECLKSYNC1")]
            if not sinks:
                return None
            chain = [sinks[0]]
            while chain[-1] in driver and len(chain) < 64:
                chain.append(driver[chain[-1]])
            return list(reversed(chain))
    return None


def stat_counts(path):
    counts = {}
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+(\S+)\s*$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--stat", required=True, help="yosys stat of the netlist")
    parser.add_argument("--routed", required=True, help="routed nextpnr JSON")
    parser.add_argument("--out", help="write the summary here as well")
    args = parser.parse_args()

    failures = []
    lines = []

    try:
        report = json.load(open(args.report))
        log = open(args.log).read()
        stat = stat_counts(args.stat)
        routed = json.load(open(args.routed))
    except (OSError, json.JSONDecodeError) as error:
        print(f"FAIL cannot read run outputs: {error}")
        return 1
    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            failures.append(f"report has no {section} section")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # Utilization
    usage = report["utilization"]
    lut4 = stat.get("LUT4")
    carry = stat.get("CCU2C", 0)
    if lut4 is None:
        failures.append("synthesis statistics have no LUT4 count")
        lut4 = 0
    lines += ["Utilization", "",
              "| Resource | Used | Device | Share | Unit table |",
              "|---|---|---|---|---|"]
    lut_total = lut4 + 2 * carry
    lines.append(f"| LUT4 + 2 x CCU2C (synthesis) | {lut_total:,} | 83,640 | {lut_total / 83640:.0%} | {ESTIMATE['LUT']:,} |")
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO"):
        if kind not in usage:
            failures.append(f"utilization has no {kind}")
            continue
        used = usage[kind]["used"]
        available = usage[kind]["available"]
        if available != DEVICE[kind]:
            failures.append(f"{kind} available {available}, device has {DEVICE[kind]}")
        estimate = f"{ESTIMATE[kind]:,}" if kind in ESTIMATE else ""
        lines.append(f"| {kind} | {used:,} | {available:,} | {used / available:.0%} | {estimate} |")
    lines.append("")

    # Per unit, from the placed cell names (LUT sites include carry halves)
    cells_module = next(iter(routed["modules"].values()))
    cells = cells_module["cells"]
    per_unit = {row[0]: [0, 0, 0] for row in UNIT_TABLE}
    for name, cell in cells.items():
        column = {"TRELLIS_COMB": 0, "DP16KD": 1, "MULT18X18D": 2}.get(cell["type"])
        if column is None:
            continue
        for unit, prefixes, *_ in UNIT_TABLE:
            if name.startswith(prefixes):
                per_unit[unit][column] += 1
                break
    lines += ["Units against the unit table (LUT sites, RAMs, multipliers)", "",
              "| Unit | LUT sites | Table | RAMs | Table | Mult | Table |", "|---|---|---|---|---|---|---|"]
    for unit, _, luts, rams, mults in UNIT_TABLE:
        used = per_unit[unit]
        lines.append(f"| {unit} | {used[0]:,} | {luts:,} | {used[1]} | {rams} | {used[2]} | {mults} |")
    lines.append("")

    # Constraints that nextpnr applied
    constrained = {}
    for match in re.finditer(r"constraining clock net '([^']+)' to ([\d.]+) MHz", log):
        constrained[match.group(1)] = float(match.group(2))
    for match in re.finditer(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", log):
        constrained.setdefault(match.group(2), float(match.group(1)))

    # Fmax per clock
    fmax = {clock_name(name): value for name, value in report["fmax"].items()}
    lines += ["Clocks", "", "| Clock | Target MHz | Constraint MHz | Fmax MHz | Result |", "|---|---|---|---|---|"]
    for name, target in LOGIC_CLOCKS.items():
        entry = fmax.get(name)
        if entry is None:
            failures.append(f"clock {name} has no Fmax in the report")
            lines.append(f"| {name} | {target:g} | | missing | FAIL |")
            continue
        achieved = entry["achieved"]
        constraint = entry["constraint"]
        result = "PASS"
        if abs(constraint - target) > 0.1:
            failures.append(f"clock {name} constrained to {constraint} MHz, target {target}")
            result = "FAIL"
        if achieved < target:
            failures.append(f"clock {name} reaches {achieved:.2f} MHz, target {target}")
            result = "FAIL"
        lines.append(f"| {name} | {target:g} | {constraint:g} | {achieved:.2f} | {result} |")
    for name, target in EDGE_CLOCKS.items():
        applied = constrained.get(name)
        result = "PASS" if applied is not None and abs(applied - target) < 0.1 else "FAIL"
        if result == "FAIL":
            failures.append(f"edge clock {name} not constrained to {target} MHz")
        entry = fmax.get(name)
        shown = "I/O only"
        if entry is not None:
            shown = f"{entry['achieved']:.2f}"
            if entry["achieved"] < target:
                failures.append(f"edge clock {name} reaches {entry['achieved']:.2f} MHz, target {target}")
                result = "FAIL"
        lines.append(f"| {name} | {target:g} | {applied if applied is not None else 'none'} | {shown} | {result} |")
    for name in sorted(set(fmax) - set(LOGIC_CLOCKS) - set(EDGE_CLOCKS)):
        failures.append(f"unplanned clock {name} in the report")
        lines.append(f"| {name} | none | {fmax[name]['constraint']:g} | {fmax[name]['achieved']:.2f} | FAIL |")
    lines.append("")

    # Hold. nextpnr prints the count only when it is not zero, so the final
    # timing summary must be present for a zero to mean anything.
    if "Max frequency for clock" not in log:
        failures.append("log has no timing summary")
    holds = re.findall(r"(\d+) Hold/min time violations", log)
    hold_count = int(holds[-1]) if holds else 0
    if hold_count:
        failures.append(f"{hold_count} hold violations")
    lines.append(f"Hold: {hold_count} violations in the final timing report.")
    lines.append("")

    # Cross-domain paths, bounded by the faster clock's period. Paths from or
    # to a pin ('<async>') are interface timing, and paths into an
    # asynchronous reset only assert a reset, so neither counts as a data
    # crossing. A synchronous LSR input is data like any other.

    def async_reset(step):
        cell = cells.get(step["to"]["cell"], {})
        return step["to"]["port"] == "LSR" and cell.get("parameters", {}).get("SRMODE") == "ASYNC"

    periods = {name: 1000.0 / mhz for name, mhz in {**LOGIC_CLOCKS, **EDGE_CLOCKS}.items()}
    crossings = []
    others = []
    for path in report["critical_paths"]:
        start = clock_name(path["from"].split(" ", 1)[-1])
        end = clock_name(path["to"].split(" ", 1)[-1])
        if start == end:
            continue
        delay = sum(step["delay"] for step in path["path"])
        if "<async>" in (start, end):
            others.append((start, end, delay, "pin path"))
        elif path["path"] and async_reset(path["path"][-1]):
            others.append((start, end, delay, "reset assertion"))
        else:
            crossings.append((start, end, delay, min(periods.get(start, 0.0), periods.get(end, 0.0))))
    lines += ["Clock crossings (worst routed path per pair)", "",
              "| From | To | Delay ns | Bound ns | Result |", "|---|---|---|---|---|"]
    for start, end, delay, bound in sorted(crossings):
        result = "PASS" if 0.0 < bound and delay <= bound else "FAIL"
        if result == "FAIL":
            failures.append(f"crossing {start} -> {end} takes {delay:.2f} ns, bound {bound:.2f} ns")
        lines.append(f"| {start} | {end} | {delay:.2f} | {bound:.2f} | {result} |")
    lines.append("")

    # SRAM read capture in the data pins' input registers, against its budget
    capture_lines, capture_failures = sram_capture.check(routed)
    lines += capture_lines + [""]
    failures += capture_failures
    if others:
        lines += ["Other paths between clocks, not bounded here", "",
                  "| From | To | Delay ns | Kind |", "|---|---|---|---|"]
        for start, end, delay, kind in sorted(others):
            lines.append(f"| {start} | {end} | {delay:.2f} | {kind} |")
        lines.append("")

    # DAC edge clock on its dedicated route: walk back from the ECLKSYNCB
    # input through the routed pips to the PLL output
    chain = eclk_source_chain(next(iter(routed["modules"].values())), "dac_eclk")
    if chain is None:
        failures.append("no routed ECLKSYNCB drives dac_eclk")
    else:
        lines.append("dac_eclk source route: " + " -> ".join(chain))
        fabric = [wire for wire in chain if FABRIC_WIRE.match(wire.split("/")[-1])]
        if fabric:
            failures.append(f"dac_eclk source uses fabric wires {fabric}")
        if not any("CLKOP" in wire for wire in chain):
            failures.append("dac_eclk is not driven from a PLL CLKOP")
    if not re.search(r"Promoted 'dac_eclk' to bank 3 ECLK\d", log):
        failures.append("dac_eclk was not promoted to a bank 3 edge clock")

    if re.search(r"^ERROR:", log, re.M):
        failures.append("nextpnr reported an error")

    text = "\n".join(lines)
    print(text)
    for failure in failures:
        print(f"FAIL {failure}")
    print("report: " + ("FAIL" if failures else "PASS"))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n" + "".join(f"FAIL {f}\n" for f in failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
