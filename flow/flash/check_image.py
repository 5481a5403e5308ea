#!/usr/bin/env python3
"""Check the slots and the jump page of an assembled flash image."""
import argparse
import os
import shutil
import subprocess
import sys
import tempfile

SLOT = 0x400000
JUMP_PAGE = 0xFFFF00
JUMP_TO_GOLDEN = bytes.fromhex("03400000")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("image")
parser.add_argument("--golden", help="bitstream that the golden slot must hold")
parser.add_argument("--update", help="bitstream that both update slots must hold")
parser.add_argument("--same", action="store_true",
                    help="golden and update are one bitstream, as before any golden release or in the golden design")
args = parser.parse_args()
sources = {name: open(path, "rb").read() for name, path in (("golden", args.golden), ("update", args.update)) if path}

image = open(args.image, "rb").read()

if len(image) < JUMP_PAGE + len(JUMP_TO_GOLDEN):
    sys.exit(f"error: {args.image} is {len(image)} bytes, the jump page is missing")

for base in (0x000000, SLOT, 2 * SLOT):
    body = image[base:base + SLOT].rstrip(b"\xff")
    if not body:
        sys.exit(f"error: slot at {base:#08x} is empty")
    if len(body) >= SLOT - 0x10000:
        sys.exit(f"error: image at {base:#08x} runs into the next slot")

# ecpmulti writes each bitstream again with a boot address of its own, so a
# slot is compared with its source as configurations, unpacked by ecpunpack,
# apart from the comment and the boot address
def configuration(bitstream, folder, name, keep_boot=False):
    path = os.path.join(folder, name + ".bit")
    body = bitstream.lstrip(b"\xff")
    open(path, "wb").write((b"\xff" if body.startswith(b"\x00") else b"\xff\x00\x00\xff\xff\xff\xff") + body)
    result = subprocess.run(["ecpunpack", path, path + ".config"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"error: ecpunpack failed on {name}: {result.stderr.strip()[-200:]}")
    lines = open(path + ".config").read().splitlines()
    if keep_boot:
        return lines
    return [line for line in lines if not line.startswith((".comment", "word: BOOTADDR"))]

if sources:
    if shutil.which("ecpunpack") is None:
        sys.exit("error: ecpunpack not found, the slots cannot be compared")
    # A golden image that equals the update is expected before the golden
    # release and in a checkout of the golden design, which the caller says
    # with --same, and anywhere else means the wrong file was given
    identical = sources.get("golden") is not None and sources.get("golden") == sources.get("update")
    if identical and not args.same:
        sys.exit("error: the golden and update bitstreams are the same file content")
    if args.same and not identical:
        sys.exit("error: --same given, but the golden and update bitstreams differ")
    with tempfile.TemporaryDirectory() as folder:
        for name, bases in (("golden", (SLOT,)), ("update", (0x000000, 2 * SLOT))):
            if name not in sources:
                continue
            wanted = configuration(sources[name], folder, name)
            for base in bases:
                found = configuration(image[base:base + SLOT].rstrip(b"\xff"), folder, f"slot_{base:06x}")
                if found != wanted:
                    differing = sum(1 for a, b in zip(found, wanted) if a != b) + abs(len(found) - len(wanted))
                    sys.exit(f"error: slot at {base:#08x} does not hold the {name} configuration ({differing} lines differ)")

if image[JUMP_PAGE:].find(JUMP_TO_GOLDEN) < 0:
    sys.exit("error: jump page does not name the golden slot at 0x400000")

# Boot address of the next reconfiguration request, in 64 KB units. The
# update must name the golden slot, because the boot confirm's time-out
# relies on that request to leave an update that nobody can reach.
NEXT_BOOT = {0x000000: SLOT, SLOT: 2 * SLOT, 2 * SLOT: 0x000000}


def boot_address(slot_image, folder, name):
    lines = [line for line in configuration(slot_image, folder, name, keep_boot=True)
             if line.startswith("word: BOOTADDR")]
    if len(lines) > 1:
        sys.exit(f"error: {name} has {len(lines)} boot address words")
    if not lines:
        return 0
    bits = lines[0].split()[-1]
    if len(bits) != 8 or set(bits) - {"0", "1"}:
        sys.exit(f"error: {name}: boot address word not understood: {lines[0]}")
    return int(bits, 2) << 16


if shutil.which("ecpunpack") is None:
    sys.exit("error: ecpunpack not found, the boot addresses cannot be read")
with tempfile.TemporaryDirectory() as folder:
    for base, wanted in NEXT_BOOT.items():
        found = boot_address(image[base:base + SLOT].rstrip(b"\xff"), folder, f"boot_{base:06x}")
        if found != wanted:
            sys.exit(f"error: the image at {base:#08x} names {found:#08x} for the next reconfiguration, not {wanted:#08x}")

print(f"{args.image}: update at 0x000000 and 0x800000, golden at 0x400000, jump at 0xFFFF00, "
      "reconfiguration from the update to the golden slot")
