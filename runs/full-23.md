# Full-size run 23: UDP engine and flash updater cuts (b7590d4)

`make seeds` on b7590d4 in a worktree with its own build folder, beside
*Release run 8*. The change is in the control unit only.

## Cause

On every finished seed of *Full-size run 21* the worst sys_clk path was the
UDP engine's state register into its own enable (124.35 to 135.57 MHz).
Yosys kept the 21-state machine in binary ("Users of register don't seem to
benefit from recoding"), and in the full design the decode ran ten LUTs
deep, while the engine alone or inside the control unit synthesized to five
or six. We counted LUT levels from flip-flop to flip-flop input in the
synthesized netlist to find the cone and to check each change before
placing it.

## Fix

- `(* fsm_encoding = "one-hot" *)` on the engine's state. The deepest input
  of any state bit fell from 10 to 7 levels.
- With one-hot state, the 64:1 ARP byte mux became the deepest engine path
  (9 levels into `tx_data`). It now loads a register of its own a cycle
  behind `header_index`, and an ARP byte goes out every second cycle at
  most. A simulation check stops the run on a byte sent before the
  register has caught up; `planted-arp_byte_unloaded` (in `make test`)
  fails on it.
- The flash updater's `byte_done`, the last-data-byte compare and the byte
  that a VERIFY compares are registered from the cycle before, since none
  of their inputs moves while a byte shifts. Three simulation checks, seen
  to fail on control mutants 8 to 10.

After the change the engine has at most 7 LUT levels into any register,
the updater 9 (its `byte_index` compares into the enables of `reading` and
`header_bytes`), and the deepest sys_clk cone of the unit is the ring
high-water mark's Gray decode at 9, unchanged. `tb_ethernet`,
`tb-control-eth`, `tb_flash` and the other control tests pass.

## Result

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk | Clocks |
|---|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 | |
| 1 (committed) | 102.35 | 187.86 | 137.06 | 166.11 | 142.78 | 111.10 | 169.61 | 170.74 | met |
| 2 | 103.83 | 199.56 | 144.03 | 151.54 | 139.86 | 99.44 | 153.54 | 177.43 | met |
| 3 | 94.15 | 169.15 | 140.65 | 148.46 | 116.13 | 99.31 | 179.99 | 200.72 | dac_sclk missed |
| 4 | 99.20 | 184.64 | 145.26 | 153.42 | 143.20 | 106.32 | 173.01 | 174.25 | met |

sys_clk before and after, MHz:

| Seed | *Full-size run 21* (5cfa235) | *Release run 8* (f9b4e0f) | this run |
|---|---|---|---|
| 1 | 135.57 | 138.60 | 137.06 |
| 2 | 131.27 | 144.72 | 144.03 |
| 3 | 127.45 | 131.53 | 140.65 |
| 4 | 124.35 | 126.44 | 145.26 |

The engine no longer appears among the worst sys_clk paths. They are now
the updater's `byte_index` into the enable of `header_bytes` (seed 4, 6.88
ns), the capture unit's Gray-coded counters (seeds 1 and 3) and the control
registers' read slot (seed 2). Hold is met, every one of the 62 crossing
rows passes, all 37 DDR cells are on their start-ups' resets and the SRAM
capture check passes on all four seeds. Synthesis gives 42,401 LUT4
counting two per CCU2C and 40,911 flip-flops.

Seed 3 misses dac_sclk on a path that the change does not touch:

```
apply.reorder.fault_reorder (114,29) -> apply_fault[23] 3.87 ns -> (93,83) hold -> other_moving
  -> out_word_7 DI, 8.61 ns, 7.32 ns routing
```

The reorder unit's fault register is placed by the reorder unit, across the
die from the apply stage that uses it. The same register starts the worst
dac_sclk path of seed 2 of *Release run 8* (7.34 ns against 8.00) and of
seed 4 here (6.98 ns), and the apply stage's own fault and range flags
start it on the other seeds (6.50 to 7.59 ns). A copy of the register
beside the apply stage is the next cut; it is not made.

The commit message of b7590d4 gives eight LUT levels for the updater; that
was counted before the byte-to-verify register was added, and the netlist
of this run has nine.
