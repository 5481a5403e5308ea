#!/usr/bin/env python3
"""Run the golden checksum check and make flash on stand-in bitstreams and expect each verdict."""
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "flash" / "golden_record.py"
# Size of the release 2.0 bitstream of the committed seed
BITSTREAM_BYTES = 1_473_059
COMMIT = "0123456789abcdef0123456789abcdef01234567"
failures = []

if len(sys.argv) != 2:
    sys.exit("usage: test_golden_record.py WORK_FOLDER")
work = Path(sys.argv[1]).resolve()
work.mkdir(parents=True, exist_ok=True)


def run(*command, cwd=ROOT):
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True, cwd=cwd, timeout=600)
    return result.returncode, result.stdout + result.stderr


def record(*arguments):
    return run(sys.executable, SCRIPT, *arguments)


def expect(name, outcome, passed, needles=()):
    code, text = outcome
    verdict = "passes" if code == 0 else "fails"
    missing = [needle for needle in needles if needle not in text]
    if verdict != ("passes" if passed else "fails") or missing:
        failures.append(name)
        print(f"FAIL {name}: {verdict}" + (f"; no line with {missing}" if missing else ""))
        print(text)
    else:
        print(f"ok   {name}")


def with_field(text, name, value):
    return re.sub(rf"^{re.escape(name)}( .*)?$", f"{name} {value}".rstrip(), text, count=1, flags=re.M)


# Stand-in bitstream and its record, written as the release flow writes one
bitstream = work / "standin.bit"
bitstream.write_bytes(hashlib.shake_256(b"golden stand-in").digest(BITSTREAM_BYTES))
written = work / "release_record.txt"
expect("release record written", record("write", bitstream, written), True, ["sha256 ", "nextpnr-ecp5 "])
base = with_field(written.read_text(), "commit", COMMIT)
good = work / "good.txt"
good.write_text(base)

# The stand-in with one byte changed
changed = work / "changed.bit"
content = bytearray(bitstream.read_bytes())
content[len(content) // 2] ^= 0x01
changed.write_bytes(content)

other_tool = work / "other_tool.txt"
other_tool.write_text(with_field(base, "nextpnr-ecp5", "nextpnr-ecp5 -- (Version nextpnr-0.0)"))
no_checksum = work / "no_checksum.txt"
no_checksum.write_text(with_field(base, "sha256", ""))
modified = work / "modified.txt"
modified.write_text(with_field(base, "commit", COMMIT + " modified"))
empty = work / "empty.txt"
empty.write_text("".join(f"{name}\n" for name in ("commit", "sha256", "yosys", "nextpnr-ecp5", "ecppack")))

expect("matching bitstream", record("check", good, bitstream), True, [f"matches the record of {COMMIT}"])
expect("one byte changed", record("check", good, changed), False,
       ["golden rebuild refused", "SHA-256 rebuilt", "no flash image is written",
        "the installed yosys, nextpnr-ecp5 and ecppack are those of the record"])
expect("one byte changed, another nextpnr-ecp5", record("check", other_tool, changed), False,
       ["golden rebuild refused", "nextpnr-ecp5 recorded   nextpnr-ecp5 -- (Version nextpnr-0.0)",
        "nextpnr-ecp5 installed"])
expect("same bitstream, another nextpnr-ecp5", record("check", other_tool, bitstream), True,
       ["note: nextpnr-ecp5 is"])
expect("record without a checksum", record("check", no_checksum, bitstream), False, ["names all five or none"])
expect("record of a changed tree", record("check", modified, bitstream), False, ["is not a full 40-digit commit"])
expect("no bitstream", record("check", good, work / "missing.bit"), False, ["cannot be read"])
expect("empty record names no commit", record("commit", empty), True, ["none"])
expect("empty record has nothing to check", record("check", empty, bitstream), False, ["names no golden commit"])
expect("committed record", record("commit", ROOT / "flow" / "flash" / "golden.txt"), True)

# make flash in both modes on real bitstreams of an empty device, with the
# bitstream rules turned off (-o), so that nothing is placed or rebuilt
config = ROOT / "tests" / "cases" / "flash_standin.cfg"
packed = {}
for name, usercode in (("update", "1"), ("golden", "2")):
    packed[name] = work / f"{name}.bit"
    code, text = run("ecppack", config, packed[name], "--compress", "--usercode", usercode)
    if code != 0 or not packed[name].is_file():
        sys.exit(f"FAIL ecppack cannot pack the {name} stand-in\n{text}")


def make_flash(folder, golden_record, golden=None, update=None, script=None):
    build = work / folder
    (build / "top" / "flash").mkdir(parents=True, exist_ok=True)
    (build / "top" / "fsc_top.bit").write_bytes((update or packed["update"]).read_bytes())
    if golden:
        (build / "golden").mkdir(exist_ok=True)
        (build / "golden" / "fsc_top.bit").write_bytes(golden.read_bytes())
    image = build / "top" / "flash" / "flash_image.bin"
    image.write_bytes(b"stale")
    settings = [f"FLASH_WRITE={script}"] if script else []
    outcome = run("make", "--no-print-directory", "flash", f"BUILD={build}", f"GOLDEN_RECORD={golden_record}",
                  *settings, "-o", build / "top" / "fsc_top.bit", "-o", build / "golden" / "fsc_top.bit")
    if not image.exists():
        return outcome[0] or 1, outcome[1] + "\n(no flash image)"
    if image.stat().st_size <= 0xFFFF00:
        return outcome[0] or 1, outcome[1] + "\n(the stale image is left)"
    return outcome


expect("make flash, no golden release", make_flash("own", empty), True,
       ["no golden release recorded", "golden at 0x400000"])
golden_good = work / "golden_good.txt"
golden_good.write_text(with_field(base, "sha256", hashlib.sha256(packed["golden"].read_bytes()).hexdigest()))
expect("make flash, golden rebuild matches", make_flash("match", golden_good, packed["golden"]), True,
       [f"matches the record of {COMMIT}", "golden at 0x400000"])
expect("make flash, golden rebuild differs", make_flash("differs", golden_good, packed["update"]), False,
       ["golden rebuild refused", "(no flash image)"])
expect("make flash, record without a checksum", make_flash("no_checksum", no_checksum, packed["golden"]), False,
       ["names all five or none", "(no flash image)"])

# A checkout of the golden design: its own bitstream is the rebuilt golden
# one, byte for byte, and goes into both regions
golden_same = work / "golden_same.txt"
golden_same.write_text(with_field(base, "sha256", hashlib.sha256(packed["update"].read_bytes()).hexdigest()))
expect("make flash, identical pair", make_flash("identical", golden_same, packed["update"]), True,
       [f"matches the record of {COMMIT}", "this checkout's bitstream is the golden bitstream", "golden at 0x400000"])
changed_pair = work / "changed_pair.bit"
content = bytearray(packed["update"].read_bytes())
content[len(content) // 2] ^= 0x01
changed_pair.write_bytes(content)
expect("make flash, identical pair one byte off the record",
       make_flash("identical_changed", golden_same, changed_pair, changed_pair), False,
       ["golden rebuild refused", "(no flash image)"])


# Planted copies of the image script, beside links to the scripts it calls
def planted_script(name):
    folder = work / "planted" / name
    folder.mkdir(parents=True, exist_ok=True)
    for sibling in ("golden_record.py", "assemble.sh", "check_image.py"):
        link = folder / sibling
        if not link.exists():
            link.symlink_to(ROOT / "flow" / "flash" / sibling)
    script = folder / "write_image.sh"
    code, text = run(sys.executable, ROOT / "tests" / "planted" / "substitute.py",
                     ROOT / "tests" / "planted" / f"{name}.plant", script)
    if code != 0:
        sys.exit(f"FAIL the plant {name} cannot be placed\n{text}")
    script.chmod(0o755)
    return script


expect("make flash, identical pair, planted flash_same_never",
       make_flash("never", golden_same, packed["update"], script=planted_script("flash_same_never")), False,
       ["the golden and update bitstreams are the same file content", "(no flash image)"])
expect("make flash, golden rebuild matches, planted flash_same_always",
       make_flash("always", golden_good, packed["golden"], script=planted_script("flash_same_always")), False,
       ["--same given, but the golden and update bitstreams differ", "(no flash image)"])

print(f"{len(failures)} of the golden record checks failed" if failures else "golden record checks: all as expected")
sys.exit(1 if failures else 0)
