#!/usr/bin/env python3
"""Random lane smoke test: writes a stimulus, runs the testbench, compares with the model."""
import argparse
import random
import subprocess
import sys
from pathlib import Path

from lane_model import F_SHOT_FORMAT, F_TILE, expected

ROOT = Path(__file__).resolve().parents[2]
SOURCES = ["rtl/common/fsc_pkg.sv", "rtl/lane/lane_pkg.sv", "rtl/common/sync_fifo.sv",
           "rtl/lane/lane_mult.sv", "rtl/lane/lane_coef_mult.sv", "rtl/lane/lane_cut_mult.sv",
           "rtl/lane/lane_datapath.sv", "rtl/lane/lane.sv", "tests/lane_smoke/tb_lane_smoke.sv"]


def signed(rng, bits):
    return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))


def make_term(rng):
    return rng.choice([-4096, 4095, 0, rng.randrange(-4096, 4096), rng.randrange(-200, 200)])


def make_coef(rng, wild):
    if wild:
        return {k: signed(rng, 24) for k in ("gxx", "gxy", "gyx", "gyy", "ox", "oy", "rgxx", "rgyy")} | {
            "fx": signed(rng, 18), "fy": signed(rng, 18)}
    gxx = (1 << 22) + rng.randrange(-8000, 8000)
    gyy = (1 << 22) + rng.randrange(-8000, 8000)
    return {
        "gxx": gxx, "gyy": gyy,
        "gxy": rng.randrange(-4000, 4000), "gyx": rng.randrange(-4000, 4000),
        "ox": rng.randrange(-3000, 3000), "oy": rng.randrange(-3000, 3000),
        "rgxx": (1 << 44) // gxx + rng.randrange(-3, 4),
        "rgyy": (1 << 44) // gyy + rng.randrange(-3, 4),
        "fx": rng.randrange(-100000, 100000), "fy": rng.randrange(-100000, 100000),
    }


def make_piece(rng, pitch, margin):
    size = pitch - 2 * margin - 1
    x = rng.choice([rng.randrange(-margin, pitch), pitch - rng.randrange(1, 8), rng.randrange(0, 8)])
    y = rng.choice([rng.randrange(-margin, pitch), pitch - rng.randrange(1, 8), rng.randrange(0, 8)])
    return (x, y, rng.randrange(1, size), rng.randrange(1, size), int(rng.random() < 0.05))


def make_shot(rng, pitch, margin):
    limit = pitch - 2 * margin
    shot = [1, 0, rng.randrange(0, pitch), rng.randrange(0, pitch),
            rng.randrange(1, limit), rng.randrange(1, limit)]
    if rng.random() < 0.05:
        bad = rng.randrange(6)
        if bad == 0:
            shot[1] = rng.randrange(1, 16)
        elif bad == 1:
            shot[2] = rng.choice([-1, pitch, rng.randrange(pitch, 8191)])
        elif bad == 2:
            shot[3] = rng.choice([-1, pitch, -rng.randrange(1, 8192)])
        elif bad == 3:
            shot[4] = rng.choice([0, limit, rng.randrange(limit, 4096)])
        elif bad == 4:
            shot[5] = rng.choice([0, limit])
        else:
            shot[0] = rng.choice([0, 2, 3, 4, 15])
    return tuple(shot)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--subfields", type=int, default=24)
    parser.add_argument("--ready", type=int, default=70)
    parser.add_argument("--dense", action="store_true", help="subfields larger than the output FIFOs")
    parser.add_argument("--trapezoid", action="store_true", help="trapezoid terms on every table")
    parser.add_argument("--out", default=str(ROOT / "build/lane/smoke"))
    parser.add_argument("--root", default=str(ROOT), help="tree whose sources are simulated")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    pitch = rng.choice([64, 200, 1024, 4095])
    margin = rng.choice([0, 3, 16, 31]) if pitch > 64 else rng.choice([0, 3, 15])
    subfields = []
    columns = rng.randrange(2, 6)
    for k in range(args.subfields):
        column = k % columns
        wild = rng.random() < 0.15
        sf = {
            "stripe": rng.randrange(0, 70000) % 65536, "row": rng.randrange(0, 65536),
            "column": column, "last_column": int(column == columns - 1),
            "hard_right": int(rng.random() < 0.8), "hard_top": int(rng.random() < 0.8),
            "poison": int(rng.random() < 0.08), "table_index": rng.randrange(4096),
            "coef": make_coef(rng, wild),
        }
        if args.trapezoid:
            sf["coef"]["txy"] = make_term(rng)
            sf["coef"]["tyx"] = make_term(rng)
        sf["seg1"] = [make_piece(rng, pitch, margin) for _ in range(rng.choice([0, 0, 1, 3, 7]))]
        counts = [300, 700, 1200] if args.dense else [0, 1, 5, 20, 60]
        sf["shots"] = [make_shot(rng, pitch, margin) for _ in range(rng.choice(counts))]
        sf["seg3"] = [make_piece(rng, pitch, margin) for _ in range(rng.choice([0, 0, 1, 4]))]
        subfields.append(sf)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    name = f"trapezoid_{args.seed}" if args.trapezoid else f"{args.seed}"
    stimulus = out / f"stimulus_{name}.txt"
    log = out / f"log_{name}.txt"
    with open(stimulus, "w") as f:
        f.write(f"{pitch} {margin} {len(subfields)} {args.ready}\n")
        for sf in subfields:
            c = sf["coef"]
            f.write(" ".join(str(v) for v in (
                sf["stripe"], sf["row"], sf["column"], sf["hard_right"], sf["hard_top"],
                sf["last_column"], sf["poison"], c["gxx"], c["gxy"], c["gyx"], c["gyy"],
                c["ox"], c["oy"], c["rgxx"], c["rgyy"], c["fx"], c["fy"], sf["table_index"],
                c.get("txy", 0), c.get("tyx", 0))) + "\n")
            for name in ("seg1", "shots", "seg3"):
                f.write(f"{len(sf[name])}\n")
                for item in sf[name]:
                    f.write(" ".join(str(v) for v in item) + "\n")

    binary = out / "tb_lane_smoke.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "tb_lane_smoke"]
                   + [str(Path(args.root) / s) for s in SOURCES], check=True, stderr=subprocess.DEVNULL)
    run = subprocess.run(["vvp", "-n", str(binary), f"+stimulus={stimulus}", f"+log={log}"],
                         check=True, stdout=subprocess.PIPE, text=True)

    words, rights, tops, faults, own_forwards = expected(subfields, pitch, margin)
    got_words, got_rights, got_tops = [], [], []
    got_faults = {F_SHOT_FORMAT: 0, F_TILE: 0}
    errors = []
    # The lane's own assertions print ERROR lines, which Icarus does not count as a failure
    errors += [f"simulator: {line}" for line in run.stdout.split("\n") if line.startswith("ERROR")]
    end_line = None
    ends_seen = 0
    for line in log.read_text().split("\n"):
        if not line:
            continue
        fields = line.split()
        tag = fields[0]
        if tag == "W":
            got_words.append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
            ends_seen += int(fields[1])
        elif tag in "RT":
            values = [int(v) for v in fields[1:]]
            values[0] &= 0x3FFF
            values[1] &= 0x3FFF
            (got_rights if tag == "R" else got_tops).append(tuple(values))
        elif tag == "F":
            bit = int(fields[1])
            if bit not in got_faults:
                errors.append(f"unexpected fault bit {bit}")
            else:
                got_faults[bit] += 1
        elif tag == "O":
            k = int(fields[1])
            if (len(got_rights), len(got_tops)) != own_forwards[k]:
                errors.append(f"own_done {k} after {len(got_rights)}/{len(got_tops)} forwards, "
                              f"expected {own_forwards[k]}")
        elif tag == "X":
            k = int(fields[1])
            if ends_seen != k + 1:
                errors.append(f"closed {k} after {ends_seen} end markers")
        elif tag == "E":
            end_line = (int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]))
        else:
            errors.append(f"unparsed log line: {line}")

    if end_line is None or end_line[0] != len(subfields):
        errors.append(f"run ended early: {end_line}")
    for name, want, got in (("word", words, got_words), ("right", rights, got_rights),
                            ("top", tops, got_tops)):
        if len(want) != len(got):
            errors.append(f"{name}: {len(got)} beats, expected {len(want)}")
        for i, (a, b) in enumerate(zip(want, got)):
            if a != b:
                errors.append(f"{name} {i}: got {b}, expected {a}")
                break
    if faults != got_faults:
        errors.append(f"faults {got_faults}, expected {faults}")
    # Dense runs must fill the input FIFO, so that entry_ready falls with two-entry beats
    if args.dense and end_line is not None and end_line[3] < 1023:
        errors.append(f"input FIFO peak {end_line[3]}, never full")
    if end_line is not None and end_line[3] > 1024:
        errors.append(f"input FIFO peak {end_line[3]}, over its 1,024 entries")

    summary = (f"{'trapezoid ' if args.trapezoid else ''}seed {args.seed}: pitch {pitch} margin {margin}, {len(subfields)} subfields, "
               f"{len(words)} words, {len(rights)} right, {len(tops)} top, faults {faults}, "
               f"{end_line[1] if end_line else '?'} cycles, "
               f"word FIFO peak {end_line[2] if end_line else '?'}, "
               f"input FIFO peak {end_line[3] if end_line else '?'}")
    if errors:
        print("FAIL " + summary)
        for e in errors[:20]:
            print("  " + e)
        return 1
    print("PASS " + summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
