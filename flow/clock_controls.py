#!/usr/bin/env python3
"""Check that every ECLKSYNCB.STOP and every CLKDIVF.RST of a yosys netlist, or of
nextpnr's routed design, is driven directly by a flip-flop output."""
import argparse
import json
import sys

# Asynchronous control pin of each clock cell, and the number of cells in fsc_top
CONTROLS = {"ECLKSYNCB": ("STOP", 3), "CLKDIVF": ("RST", 3)}
FLOP_TYPES = {"TRELLIS_FF"}
# Plain buffers that yosys may leave in a netlist, input port first
BUFFER_TYPES = {"$_BUF_": ("A", "Y"), "$buf": ("A", "Y")}
LOGIC_TYPES = {"LUT4", "LUT5", "LUT6", "L6MUX21", "PFUMX", "CCU2C", "TRELLIS_COMB", "TRELLIS_SLICE", "$_TBUF_"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True, help="yosys JSON netlist of fsc_top")
parser.add_argument("--top", default="fsc_top")
parser.add_argument("--routed", action="store_true", help="the netlist is nextpnr's routed JSON (module top)")
parser.add_argument("--counts", default="", help="cells per type for a small case, as ECLKSYNCB=1,CLKDIVF=1")
args = parser.parse_args()


def fail(message):
    sys.exit(f"clock-controls: FAIL {message}")


try:
    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"]["top" if args.routed else args.top]
    cells = module["cells"]
    netnames = module["netnames"]
    ports = module.get("ports", {})
    if not isinstance(cells, dict) or not isinstance(netnames, dict):
        raise ValueError("cells or netnames is not an object")
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read module {'top' if args.routed else args.top} of {args.netlist}: {error!r}")

expected = {cell_type: count for cell_type, (_, count) in CONTROLS.items()}
for item in filter(None, args.counts.split(",")):
    cell_type, _, count = item.partition("=")
    if cell_type not in expected or not count.isdigit() or int(count) == 0:
        fail(f"bad --counts entry {item!r}")
    expected[cell_type] = int(count)

# Drivers of every net bit, from cell outputs and top-level inputs
names = {}
drivers = {}
try:
    for name, net in netnames.items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, set()).add(name)
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction in ("output", "inout"):
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int):
                        drivers.setdefault(bit, []).append((name, cell["type"], port))
    for name, port in ports.items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                if isinstance(bit, int):
                    drivers.setdefault(bit, []).append((name, "top-level port", port["direction"]))
except (KeyError, TypeError, AttributeError) as error:
    fail(f"cannot parse the cells and nets of {args.netlist}: {error!r}")


def net_name(bit):
    shown = sorted(n for n in names.get(bit, ()) if not n.startswith("$")) or sorted(names.get(bit, ()))
    return shown[0] if shown else f"net {bit}"


# Walk back through plain buffers to the one cell that drives the pin. The
# answer is the flip-flop's name, or what stands in its place.
def source(bit, pin):
    seen = set()
    while True:
        if not isinstance(bit, int):
            return None, f"{pin} is tied to {bit!r}, not driven by a flip-flop"
        if bit in seen:
            return None, f"{pin} sits on a buffer loop at {net_name(bit)}"
        seen.add(bit)
        found = drivers.get(bit, [])
        if not found:
            return None, f"{pin} ({net_name(bit)}) has no driver"
        if len(found) > 1:
            listed = ", ".join(f"{n} ({t})" for n, t, _ in found)
            return None, f"{pin} ({net_name(bit)}) has {len(found)} drivers: {listed}"
        driver, driver_type, port = found[0]
        if driver_type in FLOP_TYPES:
            if port == "Q":
                return driver, None
            return None, f"{pin} comes from port {port} of {driver} ({driver_type}), not Q"
        if driver_type in BUFFER_TYPES:
            input_port, output_port = BUFFER_TYPES[driver_type]
            if port != output_port:
                return None, f"{pin} comes from port {port} of buffer {driver}"
            bit = cells[driver]["connections"].get(input_port, [None])[0]
            continue
        if driver_type in LOGIC_TYPES:
            return None, f"{pin} ({net_name(bit)}) is driven by {driver} ({driver_type}), logic, not a flip-flop"
        return None, f"{pin} ({net_name(bit)}) is driven by {driver} of unknown type {driver_type}"


problems = []
found = {cell_type: 0 for cell_type in CONTROLS}
for name, cell in sorted(cells.items()):
    if cell.get("type") not in CONTROLS:
        continue
    pin, _ = CONTROLS[cell["type"]]
    found[cell["type"]] += 1
    bits = cell.get("connections", {}).get(pin)
    if not bits:
        problems.append(f"{name} ({cell['type']}) has no {pin} connection")
        continue
    flop, problem = source(bits[0], pin)
    if problem:
        problems.append(f"{name} ({cell['type']}): {problem}")
    else:
        print(f"{name} ({cell['type']}): {pin} from {flop}")

if sum(found.values()) == 0:
    problems.append(f"no ECLKSYNCB or CLKDIVF in {args.netlist}")
for cell_type, count in expected.items():
    if found[cell_type] != count:
        problems.append(f"{found[cell_type]} {cell_type} cells, expected {count}")

for problem in problems:
    print(f"FAIL {problem}")
summary = ", ".join(f"{found[t]} {t}" for t in CONTROLS)
if problems:
    fail(f"({len(problems)} problems; {summary})")
print(f"clock-controls: every ECLKSYNCB.STOP and CLKDIVF.RST comes straight from a flip-flop ({summary}). PASS")
