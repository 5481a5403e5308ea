#!/usr/bin/env python3
"""Compare the synchronizer instances in the RTL with the crossing tables of the clock plan."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

from crossings import simple_table

ROOT = Path(__file__).resolve().parent.parent
PRIMITIVES = ("async_fifo", "sync_bit", "pulse_sync", "cfg_sync", "fault_crossing", "reset_sync")

# Blocks whose own synchronizers are part of the primitive
INSIDE_PRIMITIVES = ("rtl/common/", "rtl/control/fault_crossing.sv")


def rtl_instances(root):
    found = []
    for path in sorted(Path(root, "rtl").rglob("*.sv")):
        relative = path.relative_to(root).as_posix()
        if relative.startswith(INSIDE_PRIMITIVES):
            continue

        # Testbenches and out-of-context wrappers kept beside a unit are not part of the design
        if {"tb", "ooc"} & set(path.relative_to(root).parts[2:-1]):
            continue
        lines = path.read_text().splitlines()
        for number, line in enumerate(lines):
            match = re.match(rf"\s*({'|'.join(PRIMITIVES)})\b\s*(#\s*\(.*?\))?\s*(\w+)\s*\(", line)
            if not match:
                continue
            label = None
            for previous in reversed(lines[max(0, number - 4):number]):
                block = re.search(r"begin\s*:\s*(\w+)", previous)
                if block:
                    label = block.group(1)
                    break
            found.append((relative, number + 1, match.group(1), match.group(3), label))
    return found


def plan_names(plan):
    """Every name that a row of the crossing or asynchronous-input table gives."""
    lines = Path(plan).read_text().splitlines()
    tables = {}
    for number, line in enumerate(lines):
        if re.fullmatch(r"=+( +=+)+ *", line) and (number == 0 or not lines[number - 1].strip()):
            header, rows = simple_table(lines, number)
            tables[tuple(header[:2])] = (header, rows)
    names = {}
    for key, column in ((("Signal", "From"), "First flops"), (("Input", "To"), "Synchronizers")):
        if key not in tables:
            raise ValueError(f"{plan} has no table starting with columns {key}")
        header, rows = tables[key]
        if column not in header:
            raise ValueError(f"table {key} of {plan} has no column {column}")
        index = header.index(column)
        kind = header.index("Synchronizer") if "Synchronizer" in header else None
        for row in rows:
            tokens = {part for pattern in row[index].replace("``", " ").split()
                      for part in re.split(r"[.\[\]()]+", pattern) if part.strip("*")}
            primitive = kind is None or any(word in row[kind] for word in PRIMITIVES)
            names[row[0]] = (tokens, primitive)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=str(ROOT), help="checkout with rtl/")
    parser.add_argument("--plan", default=str(ROOT / "doc/clocks.rst"))
    args = parser.parse_args()

    try:
        instances = rtl_instances(args.root)
        rows = plan_names(args.plan)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("crossing-list: FAIL")
        return 1
    if not instances:
        print("FAIL no synchronizer instance found in rtl/")
        print("crossing-list: FAIL")
        return 1

    failures = []
    used_rows = set()
    for path, line, primitive, name, label in instances:
        keys = {name} | ({label} if label else set())
        rows_naming = [signal for signal, (tokens, _) in rows.items()
                       if any(fnmatch.fnmatchcase(key, token) for key in keys for token in tokens)]
        if rows_naming:
            used_rows.update(rows_naming)
            print(f"{path}:{line} {primitive} {name}: {', '.join(rows_naming)}")
        else:
            failures.append(f"{path}:{line} {primitive} {name} is in no row of the clock plan")
    for signal, (tokens, primitive) in rows.items():
        if primitive and signal not in used_rows:
            failures.append(f"row '{signal}' names no synchronizer instance of the RTL")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"crossing-list: {len(instances)} instances, " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
