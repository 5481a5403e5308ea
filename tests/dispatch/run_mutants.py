#!/usr/bin/env python3
"""Plant one fault at a time in a copy of the dispatcher and require the testbench to fail."""

import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# file, original text, faulty text, what the testbench should catch
MUTANTS = [
    ("dispatch_tracker.sv",
     "&& row_next_q[j] == setup_row && setup_row != '0)",
     "&& 1'b0)",
     "segment 1 before the subfield below closed"),
    ("dispatch_tracker.sv",
     "if (setup_column == '0 && last_column_q[j]",
     "if (1'b0 && last_column_q[j]",
     "column 0 ignores the previous stripe"),
    ("dispatch_tracker.sv",
     "setup_left_wait = setup_column != '0 && prev_valid_q",
     "setup_left_wait = 1'b0 && prev_valid_q",
     "segment 3 before the left neighbor's own_done"),
    ("dispatch_tracker.sv",
     "seg3_cand[k] = open_q[k] && !no_left_q[k] && seg1_done_q[k]",
     "seg3_cand[k] = open_q[k] && seg1_done_q[k]",
     "segment 3 requested for column 0"),
    ("dispatch_fetch.sv",
     "sweep_banks_q[switch_bank] <= 1'b1;",
     "sweep_banks_q[switch_bank] <= 1'b0;",
     "bank switch leaves stale entries"),
    ("dispatch_fetch.sv",
     "if (rsp_end && !parity_bad && !check_bad && !reserved_bad && !conflict) begin",
     "if (rsp_end && !check_bad && !reserved_bad && !conflict) begin",
     "entry with a parity error cached"),
    ("dispatch_fetch.sv",
     "tbl_rsp_word[12:0] != {bank_q, head_q.table_index}",
     "1'b0",
     "check word ignored"),
    ("dispatcher.sv",
     "assign promote     = dispatch_pend_valid_q && header_q.stripe >= dispatch_pend_stripe_q;",
     "assign promote     = dispatch_pend_valid_q;",
     "bank switch before its first stripe"),
    ("dispatcher.sv",
     "(last_column && !header_q.last_stripe && header_q.row < header_q.next_rows)",
     "(last_column && !header_q.last_stripe)",
     "hard right edge on a row the next stripe lacks"),
    ("dispatcher.sv",
     "order_bad      = header_q.stripe != exp_stripe_q",
     "order_bad      = 1'b0 && header_q.stripe != exp_stripe_q",
     "stripe number not checked"),
    ("dispatcher.sv",
     "|| header_q.column != exp_column_q;",
     ";",
     "column order not checked"),
    ("dispatcher.sv",
     "if (shot1) begin",
     "if (shot_avail[1]) begin",
     "a header sent as the second entry of a beat"),
    ("dispatcher.sv",
     "entry_count[k] = entry_pair_q[k] ? 2'd2 : 2'd1;",
     "entry_count[k] = 2'd1;",
     "second entry of a beat lost"),
    ("dispatcher.sv",
     "skid_valid_q[k] <= 1'b1;",
     "skid_valid_q[k] <= 1'b0;",
     "beat lost while its lane is not taking"),
    ("dispatcher.sv",
     "assign can_dispatch = free_any && !handoff_busy_q;",
     "assign can_dispatch = free_any && (!job_valid_q || job_ready) && (!order_valid_q || order_ready);",
     "dispatch while the last header is still being checked"),
]


SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def run_mutant(out: pathlib.Path, number: int) -> tuple[str, bool]:
    name, original, faulty, meaning = MUTANTS[number]
    label = f"mutant {number} ({meaning})"
    work = out / f"m{number}"
    shutil.copytree(ROOT / "rtl" / "dispatch", work)
    text = (work / name).read_text()
    if text.count(original) != 1:
        return f"{label}: text not found once in {name}", False
    (work / name).write_text(text.replace(original, faulty))
    sources = [str(ROOT / "rtl/common/fsc_pkg.sv")] + [
        str(work / f) for f in ("dispatch_tracker.sv", "dispatch_fetch.sv", "dispatcher.sv")
    ] + [str(ROOT / "tests/dispatch/tb_dispatcher.sv")]
    vvp = work / "tb.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(vvp), "-s", "tb_dispatcher"] + sources,
                           capture_output=True, text=True)
    if build.returncode != 0:
        return f"{label}: does not build\n{build.stderr}", False
    try:
        run = subprocess.run(["vvp", "-n", str(vvp), "+seed=1", "+first_failure"], capture_output=True,
                             text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return f"{label}: no verdict, simulation time-out", False
    summary = [m for m in map(SUMMARY.match, run.stdout.splitlines()) if m]
    if not summary:
        return f"{label}: no verdict, no summary line", False
    failed = int(summary[-1].group(2))
    verdict = "caught" if failed else "SURVIVED"
    return f"{label}: {verdict}: {summary[-1].group(0)}", failed > 0


def main() -> int:
    out = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/dispatch/mutants").resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        results = list(pool.map(lambda n: run_mutant(out, n), range(len(MUTANTS))))
    for line, _ in results:
        print(line)
    caught = sum(1 for _, ok in results if ok)
    print(f"{caught} of {len(MUTANTS)} mutants caught")
    return 0 if caught == len(MUTANTS) else 1


if __name__ == "__main__":
    sys.exit(main())
