#!/usr/bin/env python3
"""Boot address check of check_image.py on an assembled image of two empty-device bitstreams and two bad copies."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SLOT = 0x400000

if len(sys.argv) != 2:
    sys.exit("usage: test_check_image.py WORK_FOLDER")
work = pathlib.Path(sys.argv[1])
work.mkdir(parents=True, exist_ok=True)


def run(*command):
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


config = work / "empty.config"
config.write_text(".device LFE5U-85F\n")
packed = {}
for name, usercode in (("update", "1"), ("golden", "2")):
    packed[name] = work / f"{name}.bit"
    code, text = run("ecppack", config, packed[name], "--compress", "--usercode", usercode)
    if code != 0 or not packed[name].is_file():
        sys.exit(f"FAIL ecppack cannot pack the {name} stand-in\n{text}")

image = work / "flash_image.bin"
code, text = run(ROOT / "flow/flash/assemble.sh", packed["golden"], packed["update"], image)
if code != 0:
    sys.exit(f"FAIL assemble.sh on the stand-ins\n{text}")

failures = []
check = ROOT / "flow/flash/check_image.py"
sources = ("--golden", packed["golden"], "--update", packed["update"])

code, text = run("python3", check, image, *sources)
if code != 0 or "reconfiguration from the update to the golden slot" not in text:
    failures.append(f"good image refused: {text.strip()}")

# Slot 0 takes the second copy, which names 0, and the second copy takes
# slot 0, which names the golden slot. Each is the same configuration as its
# source, so only the boot address can tell.
good = image.read_bytes()
bad_images = {
    "update names 0": good[2 * SLOT:3 * SLOT] + good[SLOT:],
    "second copy names the golden slot": good[:2 * SLOT] + good[:SLOT] + good[3 * SLOT:],
}
for name, content in bad_images.items():
    path = work / (name.replace(" ", "_") + ".bin")
    path.write_bytes(content)
    code, text = run("python3", check, path, *sources)
    if code == 0 or "for the next reconfiguration" not in text:
        failures.append(f"{name}: not refused for its boot address ({text.strip()})")
    else:
        print(f"{name}: refused ({text.strip()})")

for failure in failures:
    print(f"FAIL {failure}")
print("check_image boot addresses: " + ("FAIL" if failures else "good image passes, both bad copies refused"))
sys.exit(1 if failures else 0)
