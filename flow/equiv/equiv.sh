#!/usr/bin/env bash
# Sequential equivalence of one unit against its source at an older commit
# usage: equiv.sh OUT NAME TOP COMMIT SEQ "PARAMS" "MODELS" "FILES" [PLANT_FILE PLANT_EXPRESSION]
# EQUIV_REDUCE="FILE|SED" cuts sizes in FILE on both sides, EQUIV_OLD_EDIT="FILE|SED"
# applies a later intended change to the old side only, and
# EQUIV_TIES="PORT=SIGNAL ..." drives new input ports of the new side, and
# EQUIV_NEW_OUTPUTS="PORT ..." leaves out output ports that only the new side has.
set -euo pipefail

out=$1 name=$2 top=$3 commit=$4 seq=$5 params=$6 models=$7 files=$8
plant_file=${9:-}
plant_expression=${10:-}

if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
  echo "equiv $name: commit $commit is not in this clone (a shallow clone needs a full fetch)" >&2
  exit 1
fi

# Old and new sources
dir=$out/$name
rm -rf "$dir"
mkdir -p "$dir"
for file in $models $files; do
  mkdir -p "$dir/old/$(dirname "$file")" "$dir/new/$(dirname "$file")"
  git show "$commit:$file" > "$dir/old/$file"
  cp "$file" "$dir/new/$file"
done

if [ -n "$plant_file" ]; then
  sed -e "$plant_expression" "$plant_file" > "$dir/new/$plant_file"
  if cmp -s "$plant_file" "$dir/new/$plant_file"; then
    echo "equiv $name: fault not planted ($plant_expression)" >&2
    exit 1
  fi
fi

# Changes made on purpose since the old commit, applied to the old side only
old_file=${EQUIV_OLD_EDIT:-}
old_file=${old_file%%|*}
old_expression=${EQUIV_OLD_EDIT:-}
old_expression=${old_expression#*|}
if [ -n "${EQUIV_OLD_EDIT:-}" ]; then
  sed -e "$old_expression" "$dir/old/$old_file" > "$dir/old/$old_file.edited"
  if cmp -s "$dir/old/$old_file" "$dir/old/$old_file.edited"; then
    echo "equiv $name: the old side's edit changes nothing in $old_file" >&2
    exit 1
  fi
  mv "$dir/old/$old_file.edited" "$dir/old/$old_file"
fi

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
  echo "read_slang --top $top$overrides $(for file in $files; do printf '%s ' "$dir/$side/$file"; done)"
  echo "prep -flatten -top $top"
  echo "memory_map"
  echo "async2sync"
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
  echo "equiv_make gold gate equiv"
  echo "hierarchy -top equiv"
  echo "opt_clean"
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
