#!/usr/bin/env python3
"""Check the slots and the jump page of an assembled flash image."""
import sys

SLOT = 0x400000
JUMP_PAGE = 0xFFFF00
JUMP_TO_GOLDEN = bytes.fromhex("03400000")

# Optional: --golden GOLDEN.bit --update UPDATE.bit, each slot holding its own
arguments = sys.argv[1:]
sources = {}
while len(arguments) > 1 and arguments[-2] in ("--golden", "--update"):
    sources[arguments[-2][2:]] = open(arguments[-1], "rb").read()
    arguments = arguments[:-2]
if len(arguments) != 1:
    sys.exit("usage: check_image.py IMAGE [--golden GOLDEN.bit] [--update UPDATE.bit]")
sys.argv[1:] = arguments

image = open(sys.argv[1], "rb").read()

if len(image) < JUMP_PAGE + len(JUMP_TO_GOLDEN):
    sys.exit(f"error: {sys.argv[1]} is {len(image)} bytes, the jump page is missing")

for base in (0x000000, SLOT, 2 * SLOT):
    body = image[base:base + SLOT].rstrip(b"\xff")
    if not body:
        sys.exit(f"error: slot at {base:#08x} is empty")
    if len(body) >= SLOT - 0x10000:
        sys.exit(f"error: image at {base:#08x} runs into the next slot")

# ecpmulti places each bitstream as written, so a slot must begin with it
for name, bases in (("golden", (SLOT,)), ("update", (0x000000, 2 * SLOT))):
    if name in sources:
        bitstream = sources[name]
        for base in bases:
            if image[base:base + len(bitstream)] != bitstream:
                sys.exit(f"error: slot at {base:#08x} does not hold the {name} bitstream")
if "golden" in sources and "update" in sources and sources["golden"] == sources["update"]:
    sys.exit("error: the golden and update bitstreams are the same file content")

if image[JUMP_PAGE:].find(JUMP_TO_GOLDEN) < 0:
    sys.exit("error: jump page does not name the golden slot at 0x400000")

print(f"{sys.argv[1]}: update at 0x000000 and 0x800000, golden at 0x400000, jump at 0xFFFF00")
