# nextpnr-ecp5 pre-pack script of the osc_clk harness: clocks and edge windows
#
# Each clock is timed a third above its target, osc_clk above the fastest
# oscillator (178 MHz). The start-ups are confined beside the ECLKSYNCB and
# CLKDIVF sites they drive (X0/Y46 and X126/Y46), and the watchdog beside
# the DAC link where the full design places it, so the harness keeps the
# distances of the die.

targets = {
    "osc_clk": 178.0,
    "sys_clk": 125.0,
    "dac_sclk": 125.0,
    "shot_sclk": 125.0,
    "ifm_sclk": 80.0,
    "loop_clk": 93.75,
    "sram_clk": 150.0,
}

for name, mhz in targets.items():
    ctx.addClock(name, mhz * 4.0 / 3.0)

# Window, instance prefixes, source files, x0, y0, x1, y1 (tiles, inclusive).
# Only flip-flops are confined, chosen by name and source file, because
# synthesis names a flop after the net it drives, which can be a port of
# another block. The logic between them is placed freely.
WINDOWS = [
    ("left", ("shot_", "ifm_"), ("gddr_sync.sv", "clock_activity.sv", "sync_bit.sv"), 1, 40, 6, 53),
    ("right", ("dac_",), ("gddr_sync.sv", "sync_bit.sv"), 120, 40, 125, 53),
    ("watchdog", ("clock_watchdog.",), ("watchdog.sv", "sync_bit.sv"), 112, 30, 125, 42),
]

chosen = {window: [] for window, *_ in WINDOWS}
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    source = cell.attrs["src"] if "src" in cell.attrs else ""
    for window, prefixes, files, *_ in WINDOWS:
        if cell_name.startswith(prefixes) and any(name in source for name in files):
            chosen[window].append(cell_name)
            break

for window, _, _, x0, y0, x1, y1 in WINDOWS:
    if not chosen[window]:
        raise RuntimeError(f"osc harness: window {window} matched no cell")
    ctx.createRectangularRegion(window, x0, y0, x1, y1)
    for cell_name in chosen[window]:
        ctx.constrainCellToRegion(cell_name, window)
    print(f"osc harness: {len(chosen[window])} cells in window {window} ({x0},{y0})-({x1},{y1})")
