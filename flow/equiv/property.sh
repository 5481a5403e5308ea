#!/usr/bin/env bash
# Assertions of a harness around a unit at a commit, proven by SymbiYosys
# usage: property.sh OUT NAME COMMIT HARNESS "FILES" [PLANT_FILE PLANT_EXPRESSION]
# EQUIV_REDUCE="FILE|SED" cuts sizes as for the equivalence proofs, and
# EQUIV_CUTS="SIGNAL ..." leaves harness signals free, which only adds
# behaviour, so a proof with them holds without them.
set -euo pipefail

out=$1 name=$2 commit=$3 harness=$4 files=$5
plant_file=${6:-}
plant_expression=${7:-}

if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
  echo "property $name: commit $commit is not in this clone (a shallow clone needs a full fetch)" >&2
  exit 1
fi

dir=$out/$name
rm -rf "$dir"
mkdir -p "$dir"

sources=""
for file in $files; do
  git show "$commit:$file" > "$dir/$(basename "$file")"
  sources="$sources $(basename "$file")"
done

reduce_file=${EQUIV_REDUCE:-}
reduce_file=$(basename "${reduce_file%%|*}")
reduce_expression=${EQUIV_REDUCE:-}
reduce_expression=${reduce_expression#*|}
if [ -n "${EQUIV_REDUCE:-}" ]; then
  sed -e "$reduce_expression" "$dir/$reduce_file" > "$dir/$reduce_file.reduced"
  if cmp -s "$dir/$reduce_file" "$dir/$reduce_file.reduced"; then
    echo "property $name: reduction changes nothing in $reduce_file" >&2
    exit 1
  fi
  mv "$dir/$reduce_file.reduced" "$dir/$reduce_file"
fi

if [ -n "$plant_file" ]; then
  plant_file=$(basename "$plant_file")
  sed -e "$plant_expression" "$dir/$plant_file" > "$dir/$plant_file.planted"
  if cmp -s "$dir/$plant_file" "$dir/$plant_file.planted"; then
    echo "property $name: fault not planted ($plant_expression)" >&2
    exit 1
  fi
  mv "$dir/$plant_file.planted" "$dir/$plant_file"
fi

cp "$harness" "$dir/"
top=$(basename "$harness" .sv)

# Every flip-flop starts at zero, as the device's do after configuration.
# Out-of-range array reads are mapped first, so that the undefined values
# they give become free inputs rather than constants. Logic outside the
# input cone of the assertions is deleted at gate level, because abc keeps
# flip-flops that only feed themselves.
# A planted fault is looked for with a bounded check, which finds a deep
# failing trace sooner than pdr does
mode="mode prove"
engine="abc pdr"
if [ -n "$plant_file" ]; then
  mode="mode bmc
depth ${EQUIV_PLANT_DEPTH:-80}"
  engine="smtbmc yices"
fi

cat > "$dir/property.sby" <<SBY
[options]
$mode

[engines]
$engine

[script]
read_slang --top $top $sources $(basename "$harness")
prep -flatten -top $top
memory_map
opt_clean
$(for cut in ${EQUIV_CUTS:-}; do echo "cutpoint $top/w:$cut"; done)
opt
techmap t:\$shiftx
opt -fast
zinit -all
setundef -anyseq
setundef -zero -init
techmap
opt -fast
select -set cone t:\$check %ci*
delete @cone %n
opt_clean

[files]
$(for file in $sources $(basename "$harness"); do echo "$file"; done)
SBY

start=$(date +%s)
status=0
(cd "$dir" && timeout "${EQUIV_TIMEOUT:-3600}" sby -f property.sby > sby.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$dir/sby.log"; then
  echo "property $name: proven on $commit in $seconds s ($engine, every assertion of $top)"
  exit 0
fi
echo "property $name: NOT proven on $commit in $seconds s ($dir/sby.log)"
grep -E 'failed assertion|DONE|ERROR' "$dir/sby.log" | head -n 4 || echo "no verdict line"
exit 1
