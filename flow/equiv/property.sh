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
write_sby() {
  cat > "$dir/$1.sby" <<SBY
[options]
$2

[engines]
$3

[script]
read_slang $4 --top $top $sources $(basename "$harness")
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
}

# A planted fault is looked for with a bounded check, which finds a deep
# failing trace sooner than a proof does. A harness with lemma groups
# (EQUIV_STEPS="GROUP:DEPTH ...") is proven one group per run by k-induction,
# the runs side by side; otherwise its assertions go to abc pdr together.
if [ -n "$plant_file" ]; then
  runs="property"
  write_sby property "mode bmc
depth ${EQUIV_PLANT_DEPTH:-80}" "smtbmc yices" "-D PROPERTY_BOUNDED"
elif [ -n "${EQUIV_STEPS:-}" ]; then
  runs=""
  for step in $EQUIV_STEPS; do
    runs="$runs step${step%%:*}"
    write_sby "step${step%%:*}" "mode prove
depth ${step#*:}" "smtbmc yices" "-D PROPERTY_STEP=${step%%:*}"
  done
else
  runs="property"
  write_sby property "mode prove" "abc pdr" ""
fi

start=$(date +%s)
for run in $runs; do
  (cd "$dir" && timeout "${EQUIV_TIMEOUT:-3600}" sby -f "$run.sby" > "$run.log" 2>&1) &
done
wait || true
seconds=$(( $(date +%s) - start ))

status=0
for run in $runs; do
  if grep -q 'DONE (PASS, rc=0)' "$dir/$run.log"; then
    echo "property $name: $run proven on $commit ($(grep -o 'Elapsed clock time.*' "$dir/$run.log" | tail -n 1))"
  else
    echo "property $name: $run NOT proven on $commit ($dir/$run.log)"
    grep -E 'failed assertion|DONE|ERROR' "$dir/$run.log" | head -n 4 || echo "no verdict line"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "property $name: proven on $commit in $seconds s (every assertion of $top)"
  exit 0
fi
echo "property $name: NOT proven on $commit in $seconds s"
exit 1
