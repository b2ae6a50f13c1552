#!/bin/sh
# Build one Murphi checker with its constants set, run it and compare the verdict.
# usage: run.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or text that the error report must contain.
set -eu

model=$1
name=$2
expect=$3
shift 3

here=$(dirname "$0")
build=${MODEL_BUILD:-build/model}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

command -v rumur > /dev/null || { echo "$name: FAIL, rumur is not installed"; exit 1; }

# constants
source_file=$build/$name.m
cp "$here/$model.m" "$source_file.new"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $key : [0-9]*;" "$source_file.new"; then
    echo "$name: FAIL, $model.m has no constant $key"
    exit 1
  fi
  sed -i "s/^  $key : [0-9]*;/  $key : $value;/" "$source_file.new"
done

# build, unless the checker was built from this same source
# The link checkers take several minutes to compile, so a rerun reuses them.
if [ -x "$build/$name" ] && [ "$build/$name" -nt "$source_file" ] \
   && cmp -s "$source_file.new" "$source_file"; then
  rm "$source_file.new"
else
  mv "$source_file.new" "$source_file"
  rm -f "$build/$name"
  rumur --quiet --deadlock-detection off --pack-state off --threads 2 \
    --output "$build/$name.c" "$source_file"
  cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"
fi
if [ "${MODEL_BUILD_ONLY:-0}" = 1 ]; then
  echo "$name: built"
  exit 0
fi

# check
status=0
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, time-out after $limit s"
  exit 1
fi
figures=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tr -s ' \t' ' ' || true)
if [ -z "$figures" ]; then
  echo "$name: FAIL, no result in $build/$name.log (exit status $status)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q '^[[:space:]]*No error found\.' "$build/$name.log"; then
    echo "$name: pass,$figures ($seconds s wall)"
    exit 0
  fi
  echo "$name: FAIL, error found, see $build/$name.log"
  grep -A2 -E 'error trace for the error|violated' "$build/$name.log" | head -4
  exit 1
fi

if [ "$status" -eq 1 ] && grep -q '1 error(s) found' "$build/$name.log" \
   && grep -F -q "$expect" "$build/$name.log"; then
  echo "$name: counterexample as expected ($expect),$figures ($seconds s wall)"
  exit 0
fi
echo "$name: FAIL, expected a counterexample with \"$expect\", see $build/$name.log"
exit 1
