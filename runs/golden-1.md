# Golden rebuild 1: release 2.1 rebuilt against its record (2e40467)

`make flash -j2` from a fresh clone of 2e40467, the commit whose
flow/flash/golden.txt first names release 2.1, into an empty build folder
with an empty HOME, started 21:11 beside *Full-size run 23*. The target
cloned the checkout, checked out f9b4e0f and built its seed 1 bitstream
there, while building the checkout's own seed 1 bitstream beside it. Both
routed in about two hours, with every clock as on seed 1 of *Release run 8*
(loop_clk 99.52, sys_clk 138.60, dac_sclk 153.89 MHz).

```
golden: .../build/golden/fsc_top.bit matches the record of f9b4e0f3f209eaf40607a27f3c7b67dcb37c5ed6 (SHA-256 07b9c6b97e01af8ea322aa7527130f115b6fa3261c304ebbdff1a044e54ac80b)
```

The rebuild is bit-identical to the release bitstream with the same tools,
so the checksum check passes. `make flash` then failed in the image check:

```
error: the golden and update bitstreams are the same file content
```

2e40467 changes no design file after f9b4e0f, so its own bitstream is the
golden bitstream, and the image check took an identical pair for a wrong
file. `make flash` now passes `--same` to the check when the two files are
byte-identical, after the golden bitstream has been checked against the
record. With that change the same build folder gave the image (update at
0x000000 and 0x800000, golden at 0x400000, every slot compared with its
source), and `golden-record-check-test` passes; a first version of the
change, whose `cmp` ended the recipe under `bash -e`, failed it. No case of
the check test has identical golden and update bitstreams in golden mode;
that case was run by hand only, here.
