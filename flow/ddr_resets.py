#!/usr/bin/env python3
"""Check that every ODDRX2F and IDDRX2F of a yosys netlist, or of nextpnr's routed
design, takes its RST from the gearing start-up that owns its edge clock."""
import argparse
import json
import sys

# Edge clock: the cell type on it, the number of cells and the start-up's DDR reset
EDGE_CLOCKS = {
    "dac_eclk": ("ODDRX2F", 17, "clock_reset.dac_gearing.ddr_reset"),
    "shot_eclk": ("IDDRX2F", 16, "clock_reset.shot_gearing.ddr_reset"),
    "ifm_eclk": ("IDDRX2F", 4, "clock_reset.ifm_gearing.ddr_reset"),
}
# The routed design keeps one name per net, and the start-up's reset output is
# then known by the flip-flop that drives it (ddr_reset_q since the one-hot
# start-up, ddr_reset before it)
FLOP_SUFFIXES = ("", "_q")
DDR_TYPES = {"ODDRX2F", "IDDRX2F"}
FLOP_TYPES = {"TRELLIS_FF"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True, help="yosys JSON netlist of fsc_top")
parser.add_argument("--top", default="fsc_top")
parser.add_argument("--routed", action="store_true",
                    help="the netlist is nextpnr's routed JSON, whose DDR cells are IOLOGIC sites")
parser.add_argument("--counts", default="",
                    help="cells per edge clock for a small case, as dac_eclk=2,shot_eclk=1")
args = parser.parse_args()

try:
    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"]["top" if args.routed else args.top]
    cells = module["cells"]
    netnames = module["netnames"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"ddr-resets: FAIL cannot read module {args.top} of {args.netlist}: {error!r}")

expected = {clock: count for clock, (_, count, _) in EDGE_CLOCKS.items()}
for item in filter(None, args.counts.split(",")):
    clock, _, count = item.partition("=")
    if clock not in expected or not count.isdigit():
        sys.exit(f"ddr-resets: FAIL bad --counts entry {item!r}")
    expected[clock] = int(count)

# Every name of every net bit, and the cell output that drives it
names = {}
for name, net in netnames.items():
    for bit in net["bits"]:
        if isinstance(bit, int):
            names.setdefault(bit, set()).add(name)
drivers = {}
for name, cell in cells.items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    drivers[bit] = (name, cell["type"])

problems = []
found = {clock: 0 for clock in EDGE_CLOCKS}

# Routed design
# nextpnr packs each DDR cell into an IOLOGIC site in ODDRXN or IDDRXN mode
# whose LSR pin is RST, keeps one name per net (the edge clock gets a suffix
# after $), and names each flip-flop after the net it drives.
if args.routed:
    routed_modes = {"ODDRXN": ("ODDRXN.MODE", "ODDRX2", "ODDRX2F"), "IDDRXN": ("IDDRXN.MODE", "IDDRX2", "IDDRX2F")}
    logical = {}
    for name, cell in cells.items():
        mode = cell.get("parameters", {}).get("MODE")
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC") or mode not in routed_modes:
            continue
        key, wanted, cell_type = routed_modes[mode]
        if cell["parameters"].get(key) != wanted:
            problems.append(f"{name} is in {mode} mode as {cell['parameters'].get(key)}, not {wanted}")
            continue
        connections = dict(cell["connections"])
        lsr = connections.get("LSR", [])
        connections["RST"] = lsr if cell["parameters"].get("LSRMUX") == "LSR" and lsr else ["0"]
        logical[name] = {"type": cell_type, "connections": connections}
    for bit, bit_names in names.items():
        bit_names.update({n.split("$")[0] for n in bit_names if "$" in n and not n.startswith("$")})
    for name, cell in cells.items():
        if cell["type"] in FLOP_TYPES:
            for bit in cell["connections"].get("Q", []):
                if isinstance(bit, int):
                    names.setdefault(bit, set()).add(name.removesuffix("_TRELLIS_FF_Q"))
    cells = logical

for name, cell in sorted(cells.items()):
    if cell["type"] not in DDR_TYPES:
        continue
    connections = cell["connections"]
    eclk = connections.get("ECLK", [None])[0]
    clock = next((c for c in EDGE_CLOCKS if c in names.get(eclk, ())), None)
    if clock is None:
        problems.append(f"{name} ({cell['type']}) is on no known edge clock "
                        f"(ECLK {sorted(names.get(eclk, [])) or eclk})")
        continue
    found[clock] += 1
    cell_type, _, reset_net = EDGE_CLOCKS[clock]
    if cell["type"] != cell_type:
        problems.append(f"{name} is a {cell['type']} on {clock}, where only {cell_type} is planned")
    rst = connections.get("RST", [None])[0]
    if not isinstance(rst, int):
        problems.append(f"{name} on {clock} has RST tied to {rst!r}, not {reset_net}")
        continue
    if not any(reset_net + suffix in names.get(rst, ()) for suffix in FLOP_SUFFIXES):
        shown = sorted(n for n in names.get(rst, ()) if not n.startswith("$")) or sorted(names.get(rst, []))
        problems.append(f"{name} on {clock} takes RST from {', '.join(shown[:4]) or 'an unnamed net'}, "
                        f"not {reset_net}")
        continue
    driver = drivers.get(rst)
    if driver is None or driver[1] not in FLOP_TYPES:
        problems.append(f"{name} on {clock}: {reset_net} is driven by "
                        f"{driver[0] + ' (' + driver[1] + ')' if driver else 'no cell'}, not by a flip-flop")

for clock, count in expected.items():
    if found[clock] != count:
        problems.append(f"{found[clock]} DDR cells on {clock}, expected {count}")

for problem in problems:
    print(f"FAIL {problem}")
summary = ", ".join(f"{found[c]} on {c}" for c in EDGE_CLOCKS)
if problems:
    sys.exit(f"ddr-resets: FAIL ({len(problems)} problems; cells {summary})")
print(f"ddr-resets: every ODDRX2F and IDDRX2F takes RST from the start-up of its edge clock "
      f"({summary}). PASS")
