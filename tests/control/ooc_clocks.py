# Out-of-context clock targets for the control and capture units, timed a third above
targets = {
    "sys_clk": 125.0,
    "rgmii_rxc": 125.0,
    "dac_sclk": 125.0,
    "osc_clk": 178.0,
    "shot_sclk": 125.0,
    "ifm_sclk": 80.0,
    "loop_clk": 93.75,
    "sram_clk": 150.0,
}

for name, mhz in targets.items():
    if name in ctx.nets:
        ctx.addClock(name, mhz * 4.0 / 3.0)
