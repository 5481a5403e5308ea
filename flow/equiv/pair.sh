#!/usr/bin/env bash
# Old and new unit side by side in a harness, proven equal at every output by SymbiYosys
# usage: pair.sh OUT NAME COMMIT UNIT_FILE MODULE HARNESS "FILES" [PLANT_FILE PLANT_EXPRESSION]
set -euo pipefail

out=$1 name=$2 commit=$3 unit_file=$4 module=$5 harness=$6 files=$7
plant_file=${8:-}
plant_expression=${9:-}

if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
  echo "pair $name: commit $commit is not in this clone (a shallow clone needs a full fetch)" >&2
  exit 1
fi

dir=$out/$name
rm -rf "$dir"
mkdir -p "$dir"

# The old module is renamed so that both can be read together
git show "$commit:$unit_file" | sed -e "s/^module $module\( #(\)\?\$/module ${module}_gold\1/" > "$dir/old.sv"
if ! grep -q "^module ${module}_gold\( #(\)\?\$" "$dir/old.sv"; then
  echo "pair $name: module $module not found in $commit:$unit_file" >&2
  exit 1
fi

cp "$unit_file" "$dir/new.sv"
if [ -n "$plant_file" ]; then
  sed -e "$plant_expression" "$plant_file" > "$dir/new.sv"
  if cmp -s "$plant_file" "$dir/new.sv"; then
    echo "pair $name: fault not planted ($plant_expression)" >&2
    exit 1
  fi
fi

sources=""
for file in $files; do
  cp "$file" "$dir/"
  sources="$sources $(basename "$file")"
done
cp "$harness" "$dir/"
top=$(basename "$harness" .sv)

# Every flip-flop starts at zero on both sides, and abc pdr searches for an
# invariant, so the proof holds from the first cycle on.
cat > "$dir/pair.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top $top $sources old.sv new.sv $(basename "$harness")
prep -flatten -top $top
memory_map
opt_clean
zinit -all

[files]
$(for file in $sources old.sv new.sv $(basename "$harness"); do echo "$file"; done)
SBY

start=$(date +%s)
status=0
(cd "$dir" && timeout 1800 sby -f pair.sby > sby.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$dir/sby.log"; then
  echo "pair $name: proven against $commit in $seconds s (abc pdr, every output of $top)"
  exit 0
fi
echo "pair $name: NOT proven against $commit in $seconds s ($dir/sby.log)"
grep -E 'failed assertion|DONE|ERROR' "$dir/sby.log" | head -n 4 || echo "no verdict line"
exit 1
