#!/usr/bin/env bash
# Field flash image from a rebuilt golden bitstream and this checkout's bitstream
set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: $0 GOLDEN_RECORD GOLDEN.bit UPDATE.bit OUTPUT.bin" >&2
  exit 2
fi

record=$1
golden=$2
update=$3
output=$4
flash=$(dirname "$0")

rm -f "$output"
python3 "$flash/golden_record.py" check "$record" "$golden"
"$flash/assemble.sh" "$golden" "$update" "$output"

# A checkout whose design is the golden release's builds the golden bitstream
# itself, already checked against the record, so both regions may hold one
# image. The image check refuses an identical pair unless told so.
same=()
if cmp -s "$golden" "$update"; then
  same=(--same)
  echo "flash: this checkout's bitstream is the golden bitstream"
fi

if ! python3 "$flash/check_image.py" "$output" --golden "$golden" --update "$update" "${same[@]}"; then
  rm -f "$output"
  echo "flash: the image check failed, no flash image is left" >&2
  exit 1
fi
