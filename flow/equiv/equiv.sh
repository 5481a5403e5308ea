#!/usr/bin/env bash
# Sequential equivalence of one unit against its source at an older commit
# usage: equiv.sh OUT NAME TOP COMMIT SEQ "PARAMS" "MODELS" "FILES" [PLANT_FILE PLANT_EXPRESSION]
# EQUIV_REDUCE="FILE|SED" cuts sizes in FILE on both sides, EQUIV_OLD_EDIT="FILE|SED"
# applies a later intended change to the old side only, and
# EQUIV_TIES="PORT=SIGNAL ..." drives new input ports of the new side.
# EQUIV_NEW_OUTPUTS="PORT ..." leaves out output ports that only the new side has.
# EQUIV_NEW_COMMIT takes the new side from a commit instead of the checkout.
# EQUIV_RELATIONS names files read with the new side only, whose bind
# statements add wires that state how a copy relates to the value it copies,
# EQUIV_PAIRS="GOLD=GATE ..." adds a proof obligation for each such pair (signal
# names as in the equiv module), and EQUIV_BLACKLIST="NAME ..." keeps signals of
# one name but different meaning from being paired. EQUIV_CUTS="SIGNAL ..." turns
# each signal into an input of both sides, so the proof holds for any value
# of it; that it never matters is then a separate proof.
set -euo pipefail

out=$1 name=$2 top=$3 commit=$4 seq=$5 params=$6 models=$7 files=$8
plant_file=${9:-}
plant_expression=${10:-}

new_commit=${EQUIV_NEW_COMMIT:-}
for needed in $commit $new_commit; do
  if ! git cat-file -e "$needed^{commit}" 2>/dev/null; then
    echo "equiv $name: commit $needed is not in this clone (a shallow clone needs a full fetch)" >&2
    exit 1
  fi
done

# Old and new sources
dir=$out/$name
rm -rf "$dir"
mkdir -p "$dir"
for file in $models $files; do
  mkdir -p "$dir/old/$(dirname "$file")" "$dir/new/$(dirname "$file")"
  git show "$commit:$file" > "$dir/old/$file"
  if [ -n "$new_commit" ]; then
    git show "$new_commit:$file" > "$dir/new/$file"
  else
    cp "$file" "$dir/new/$file"
  fi
done

if [ -n "$plant_file" ]; then
  sed -e "$plant_expression" "$dir/new/$plant_file" > "$dir/new/$plant_file.planted"
  if cmp -s "$dir/new/$plant_file" "$dir/new/$plant_file.planted"; then
    echo "equiv $name: fault not planted ($plant_expression)" >&2
    exit 1
  fi
  mv "$dir/new/$plant_file.planted" "$dir/new/$plant_file"
fi

relations=""
for file in ${EQUIV_RELATIONS:-}; do
  cp "$file" "$dir/"
  relations="$relations $dir/$(basename "$file")"
done

: > "$dir/blacklist.txt"
for signal in ${EQUIV_BLACKLIST:-}; do echo "$signal" >> "$dir/blacklist.txt"; done

# Changes made on purpose since the old commit, applied to the old side
# only; several edits are separated by @@
edits=${EQUIV_OLD_EDIT:-}
while [ -n "$edits" ]; do
  edit=${edits%%@@*}
  if [ "$edit" = "$edits" ]; then edits=""; else edits=${edits#*@@}; fi
  old_file=${edit%%|*}
  old_expression=${edit#*|}
  sed -e "$old_expression" "$dir/old/$old_file" > "$dir/old/$old_file.edited"
  if cmp -s "$dir/old/$old_file" "$dir/old/$old_file.edited"; then
    echo "equiv $name: the old side's edit changes nothing in $old_file" >&2
    exit 1
  fi
  mv "$dir/old/$old_file.edited" "$dir/old/$old_file"
done

# Same reduction on both sides
reduce_file=${EQUIV_REDUCE:-}
reduce_file=${reduce_file%%|*}
reduce_expression=${EQUIV_REDUCE:-}
reduce_expression=${reduce_expression#*|}
if [ -n "${EQUIV_REDUCE:-}" ]; then
  for side in old new; do
    sed -e "$reduce_expression" "$dir/$side/$reduce_file" > "$dir/$side/$reduce_file.reduced"
    if cmp -s "$dir/$side/$reduce_file" "$dir/$side/$reduce_file.reduced"; then
      echo "equiv $name: reduction changes nothing in the $side $reduce_file" >&2
      exit 1
    fi
    mv "$dir/$side/$reduce_file.reduced" "$dir/$side/$reduce_file"
  done
fi

overrides=""
for param in $params; do overrides="$overrides -G $param"; done

# Models are read without SYNTHESIS so that a primitive instance is replaced by
# its behaviour, which the induction needs.
read_side() {
  local side=$1
  for model in $models; do
    echo "read_slang --no-synthesis-define $dir/$side/$model"
  done
  local extra=""
  [ "$side" = old ] || extra=$relations
  echo "read_slang --top $top$overrides $(for file in $files; do printf '%s ' "$dir/$side/$file"; done)$extra"
  echo "prep -flatten -top $top"
  echo "memory_map"
  echo "async2sync"
  for cut in ${EQUIV_CUTS:-}; do echo "expose -input $top/$cut"; done
  echo "opt_clean"
  if [ "$side" = new ]; then
    for tie in ${EQUIV_TIES:-}; do
      echo "delete -port $top/${tie%%=*}"
      echo "connect -set ${tie%%=*} ${tie#*=}"
    done
    for port in ${EQUIV_NEW_OUTPUTS:-}; do
      echo "delete -port $top/$port"
    done
    [ -z "${EQUIV_TIES:-}${EQUIV_NEW_OUTPUTS:-}" ] || echo "opt_clean"
  fi
}

{
  read_side old
  echo "rename $top gold"
  echo "design -stash gold"
  read_side new
  echo "rename $top gate"
  echo "design -copy-from gold -as gold gold"
  echo "equiv_make -blacklist $dir/blacklist.txt gold gate equiv"
  echo "hierarchy -top equiv"
  if [ -n "${EQUIV_PAIRS:-}" ]; then
    echo "cd equiv"
    for pair in $EQUIV_PAIRS; do echo "equiv_add ${pair%%=*} ${pair#*=}"; done
    echo "cd"
  fi
  [ -n "${EQUIV_KEEP_ALIASES:-}" ] || echo "opt_clean"
  echo "equiv_simple -seq $seq"
  echo "equiv_induct -seq $seq"
  echo "equiv_status -assert"
} > "$dir/equiv.ys"

start=$(date +%s)
status=0
yosys -q -l "$dir/equiv.log" "$dir/equiv.ys" > /dev/null 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

summary=$(grep -m1 -E 'Of those cells [0-9]+ are proven and [0-9]+ are unproven' "$dir/equiv.log" | sed 's/^ *//' || true)
if [ "$status" -eq 0 ] && grep -q 'Equivalence successfully proven!' "$dir/equiv.log" \
   && [ -n "$summary" ] && ! grep -q 'Of those cells 0 are proven' "$dir/equiv.log"; then
  echo "equiv $name: proven against $commit in $seconds s, $summary"
  exit 0
fi
echo "equiv $name: NOT proven against $commit in $seconds s ($dir/equiv.log)"
grep -m1 '^ERROR' "$dir/equiv.log" || echo "no ERROR line"
grep 'Unproven \$equiv' "$dir/equiv.log" | head -n 4 || true
exit 1
