#!/usr/bin/env python3
"""Run the routed-timing checks on the small cases of tests/cases and expect each verdict."""
import copy
import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases"
failures = []


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / script), *map(str, arguments)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def expect(name, outcome, passed, needles=(), absent=()):
    code, text = outcome
    verdict = "passes" if code == 0 else "fails"
    wanted = "passes" if passed else "fails"
    missing = [needle for needle in needles if needle not in text]
    present = [line for line in absent if line in text]
    if (passed is not None and verdict != wanted) or missing or present:
        failures.append(name)
        print(f"FAIL {name}: {verdict}, expected {wanted}"
              + (f"; no line with {missing}" if missing else "")
              + (f"; has {present}" if present else ""))
        print(text)
    else:
        print(f"ok   {name}")


# Crossings against the clock plan
crossings = ["--routed", CASES / "timing_netlist.json", "--plan", CASES / "timing_plan.rst"]
expect("crossings, clean design", run("crossings.py", "--sdf", CASES / "timing_pass.sdf", *crossings), True)
expect("crossings, unlisted crossing", run("crossings.py", "--sdf", CASES / "timing_unlisted.sdf", *crossings),
       False, ["unlisted crossing sys_clk -> loop_clk into stray"])
expect("crossings, Gray bit over its skew bound", run("crossings.py", "--sdf", CASES / "timing_skew.sdf", *crossings),
       False, ["skew 8.38 ns on fifo.wr_gray_meta"])
expect("crossings, SRAM read data captured on a second clock",
       run("crossings.py", "--sdf", CASES / "timing_sram_second_clock.sdf", *crossings),
       False, ["unlisted crossing sram_rd_clk -> sram_clk into sram.read_word"])
expect("crossings, listed crossing missing",
       run("crossings.py", "--sdf", CASES / "timing_pass.sdf", "--routed", CASES / "timing_netlist.json",
           "--plan", CASES / "timing_plan_extra_row.rst"),
       False, ["listed crossing 'beam kill' not found"])
with tempfile.TemporaryDirectory() as folder:
    plan = Path(folder) / "plan.rst"
    plan.write_text((CASES / "timing_plan.rst").read_text().replace(
        "job start        sys_clk      loop_clk", "job start        sys_clk      dac_sclk"))
    expect("crossings, crossing into another domain than listed",
           run("crossings.py", "--sdf", CASES / "timing_pass.sdf", "--routed", CASES / "timing_netlist.json",
               "--plan", plan),
           False, ["matches 'job start', listed as sys_clk -> dac_sclk"])
expect("crossings, no SDF", run("crossings.py", "--sdf", CASES / "no_such.sdf", *crossings), False)

# Report of a run: the SRAM read capture in the data pins' I/O cells
report = json.loads((CASES / "timing_report.json").read_text())
routed = json.loads((CASES / "timing_routed.json").read_text())
common = ["--log", CASES / "timing_pnr_log.txt", "--stat", CASES / "timing_synth.stat"]


def all_data_pins(design):
    """The case's one data pin, its I/O cell and capture copied to all 36."""
    design = copy.deepcopy(design)
    module = next(iter(design["modules"].values()))
    cells, nets = module["cells"], module["netnames"]
    template = {name: cells[name] for name in ("dq[0].pad", "dq[0].pad$IOL")}
    for index in range(1, 36):
        base = 100 + 4 * index
        nets[f"sram_dq[{index}]"] = {"bits": [base]}
        nets[f"sram_dq_in[{index}]"] = {"bits": [base + 1]}
        nets[f"sram.capture[{index}]"] = {"bits": [base + 2]}
        pad = copy.deepcopy(template["dq[0].pad"])
        pad["connections"].update(B=[base], O=[base + 1])
        iologic = copy.deepcopy(template["dq[0].pad$IOL"])
        iologic["connections"].update(PADDI=[base + 1], INFF=[base + 2])
        cells[f"dq[{index}].pad"] = pad
        cells[f"dq[{index}].pad$IOL"] = iologic
    return design


def data_pin_cells(design):
    cells = next(iter(design["modules"].values()))["cells"]
    return [cell for name, cell in cells.items() if name.endswith("$IOL")]


routed = all_data_pins(routed)
with tempfile.TemporaryDirectory() as folder:
    folder = Path(folder)

    # The small case has no DAC edge clock, so the report always fails and
    # only its read capture lines are judged.
    def report_run(report_data, routed_data):
        (folder / "report.json").write_text(json.dumps(report_data))
        (folder / "routed.json").write_text(json.dumps(routed_data))
        return run("report.py", "--report", folder / "report.json", "--routed", folder / "routed.json", *common)

    expect("report, read capture in the I/O cells", report_run(report, routed), None,
           ["SRAM read capture: 36 data pins in their I/O cells on sram_core_clk, rising edge, 0 delay taps; "
            "setup margin 0.30 ns, hold margin 1.07 ns. PASS"],
           ["FAIL sram_dq", "FAIL read capture", "FAIL no read capture budget", "sram_rd_clk"])

    fabric = copy.deepcopy(routed)
    fabric["modules"]["fsc_top"]["cells"]["dq[5].pad$IOL"]["parameters"]["FF.INREGMODE"] = "NONE"
    expect("report, one data pin captured in the fabric", report_run(report, fabric),
           False, ["FAIL sram_dq[5] is not captured in the input register of its I/O cell"])

    falling = copy.deepcopy(routed)
    for cell in data_pin_cells(falling):
        cell["parameters"]["CLKIMUX"] = "INV"
    expect("report, capture on the falling edge", report_run(report, falling),
           False, ["FAIL read capture on the falling edge with 0 taps leaves 3.63 ns setup and -2.27 ns hold"])

    delayed = copy.deepcopy(routed)
    for cell in data_pin_cells(delayed):
        cell["parameters"]["DELAY.DEL_VALUE"] = format(20, "07b")
    expect("report, capture behind 20 delay taps", report_run(report, delayed),
           False, ["FAIL read capture on the rising edge with 20 taps leaves -0.30 ns setup"])

    second = copy.deepcopy(routed)
    second["modules"]["fsc_top"]["netnames"]["$glbnet$sram_rd_clk"] = {"bits": [9]}
    second["modules"]["fsc_top"]["cells"]["dq[0].pad$IOL"]["connections"]["CLK"] = [9]
    expect("report, capture on a second clock", report_run(report, second),
           False, ["FAIL sram_dq[0] is captured on $glbnet$sram_rd_clk, not sram_core_clk"])

    read_pll = copy.deepcopy(report)
    read_pll["fmax"]["$glbnet$sram_rd_clk"] = {"achieved": 300.0, "constraint": 150.0}
    expect("report, a read-capture clock left in", report_run(read_pll, routed),
           False, ["FAIL unplanned clock sram_rd_clk in the report"])

    # osc_clk against the fastest oscillator, not its nominal 155 MHz
    slow_osc = copy.deepcopy(report)
    slow_osc["fmax"]["$glbnet$osc_clk"]["achieved"] = 170.0
    expect("report, osc_clk between nominal and fastest", report_run(slow_osc, routed),
           False, ["FAIL clock osc_clk reaches 170.00 MHz, target 178.0"])
    nominal_osc = copy.deepcopy(report)
    nominal_osc["fmax"]["$glbnet$osc_clk"]["constraint"] = 155.0
    expect("report, osc_clk constrained at nominal", report_run(nominal_osc, routed),
           False, ["FAIL clock osc_clk constrained to 155.0 MHz, target 178.0"])
    expect("report, osc_clk met", report_run(report, routed), None, [],
           ["FAIL clock osc_clk"])

    (folder / "routed.json").write_text(json.dumps(routed))
    page = folder / "budget.rst"
    page.write_text("\n".join(line for line in (ROOT / "doc/io_budgets.rst").read_text().splitlines()
                              if not line.startswith("SRAM data output hold, tDOH")))
    expect("read capture, budget page without tDOH",
           run("sram_capture.py", "--routed", folder / "routed.json", "--budget", page),
           False, ["has no row for SRAM data output hold, tDOH"])
    expect("read capture, routed case on its own",
           run("sram_capture.py", "--routed", folder / "routed.json"), True, ["sram-capture: PASS"])

# Crossings into osc_clk are bounded by the fastest oscillator's period
sys.path.insert(0, str(ROOT / "flow"))
from crossings import read_plan  # noqa: E402

osc_period = read_plan(ROOT / "doc/clocks.rst")[0].get("osc_clk")
if osc_period is None or f"{osc_period:.2f}" != "5.62":
    failures.append("clock plan osc_clk period")
    print(f"FAIL clock plan: osc_clk period {osc_period}, expected 5.62 ns (178 MHz)")
else:
    print("ok   clock plan: crossings into osc_clk bounded by 5.62 ns")

# The RTL against a clock plan that lists almost nothing
expect("crossing list, plan without the design's rows",
       run("crossing_list.py", "--plan", CASES / "timing_plan_list.rst"), False, ["is in no row of the clock plan"])

# DDR cell resets against the gearing start-ups
small = ["--counts", "dac_eclk=2,shot_eclk=1,ifm_eclk=1"]
expect("DDR resets, each cell on its own start-up",
       run("ddr_resets.py", "--netlist", CASES / "ddr_resets_pass.json", *small), True, ["PASS"])
expect("DDR resets, beam serializer RST tied low",
       run("ddr_resets.py", "--netlist", CASES / "ddr_resets_tied_low.json", *small), False,
       ["FAIL dac_link.beam_serializer on dac_eclk has RST tied to '0'"])
netlist = json.loads((CASES / "ddr_resets_pass.json").read_text())
with tempfile.TemporaryDirectory() as folder:
    def ddr_run(name, change, needle, counts=small):
        design = copy.deepcopy(netlist)
        change(design["modules"]["fsc_top"])
        path = Path(folder) / "netlist.json"
        path.write_text(json.dumps(design))
        expect(f"DDR resets, {name}", run("ddr_resets.py", "--netlist", path, *counts), False, [needle])

    def cell(module, name):
        return module["cells"][name]["connections"]

    ddr_run("shot link gearbox on the interferometer start-up",
            lambda m: cell(m, "shot_link.g_pair[0].gearbox").update(RST=[7]),
            "FAIL shot_link.g_pair[0].gearbox on shot_eclk takes RST from clock_reset.ifm_gearing.ddr_reset")
    ddr_run("interferometer gearbox on its domain reset",
            lambda m: cell(m, "ifm_receiver.g_pair[0].gearbox").update(RST=[20]),
            "takes RST from clock_reset.ifm_reset, not clock_reset.ifm_gearing.ddr_reset")
    ddr_run("start-up reset from a LUT",
            lambda m: cell(m, "$abc$7:lut$44").update(Z=[3]) or cell(m, "$auto$ff.cc:266:slice$101").update(Q=[45]),
            "clock_reset.dac_gearing.ddr_reset is driven by $abc$7:lut$44 (LUT4), not by a flip-flop")
    ddr_run("serializer on an unknown edge clock",
            lambda m: cell(m, "dac_link.beam_serializer").update(ECLK=[8]),
            "FAIL dac_link.beam_serializer (ODDRX2F) is on no known edge clock")
    ddr_run("a serializer missing", lambda m: m["cells"].pop("dac_link.beam_serializer"),
            "FAIL 1 DDR cells on dac_eclk, expected 2")
    ddr_run("the full design's counts", lambda m: None, "FAIL 2 DDR cells on dac_eclk, expected 17", counts=[])
routed = json.loads((CASES / "ddr_resets_routed.json").read_text())
expect("DDR resets, routed design",
       run("ddr_resets.py", "--routed", "--netlist", CASES / "ddr_resets_routed.json", *small), True, ["PASS"])
with tempfile.TemporaryDirectory() as folder:
    def routed_run(name, change, needle):
        design = copy.deepcopy(routed)
        change(design["modules"]["top"]["cells"])
        path = Path(folder) / "routed.json"
        path.write_text(json.dumps(design))
        expect(f"DDR resets, routed, {name}", run("ddr_resets.py", "--routed", "--netlist", path, *small), False,
               [needle])

    routed_run("serializer LSR unused", lambda c: c["beam_enable_p$tr_io$IOL"]["parameters"].update(LSRMUX="0"),
               "FAIL beam_enable_p$tr_io$IOL on dac_eclk has RST tied to '0'")
    routed_run("interferometer gearbox on its domain reset",
               lambda c: c["ifm_data[0]$tr_io$IOL"]["connections"].update(LSR=[8]),
               "takes RST from clock_reset.resets.ifm_reset, ifm_reset, not clock_reset.ifm_gearing.ddr_reset")

    # The one-hot start-up's flops are named ddr_reset_q
    def rename_flops(cells, old="ddr_reset_TRELLIS_FF_Q", new="ddr_reset_q_TRELLIS_FF_Q"):
        for name in [n for n in cells if n.endswith(old)]:
            cells[name.removesuffix(old) + new] = cells.pop(name)

    def rename_and_swap(cells):
        rename_flops(cells)
        shot = cells["clock_reset.shot_gearing.ddr_reset_q_TRELLIS_FF_Q"]
        ifm = cells["clock_reset.ifm_gearing.ddr_reset_q_TRELLIS_FF_Q"]
        shot["connections"]["Q"], ifm["connections"]["Q"] = ifm["connections"]["Q"], shot["connections"]["Q"]

    design = copy.deepcopy(routed)
    rename_flops(design["modules"]["top"]["cells"])
    path = Path(folder) / "renamed.json"
    path.write_text(json.dumps(design))
    expect("DDR resets, routed, start-up flops named ddr_reset_q",
           run("ddr_resets.py", "--routed", "--netlist", path, *small), True, ["PASS"])
    routed_run("ddr_reset_q flops of the shot link and interferometer start-ups swapped", rename_and_swap,
               "not clock_reset.shot_gearing.ddr_reset")
expect("DDR resets, no netlist", run("ddr_resets.py", "--netlist", CASES / "no_such.json"), False,
       ["FAIL cannot read"])

print(f"timing-selftest: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
