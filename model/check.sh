#!/bin/sh
set -u

name=$1
model=$2
expect=$3
shift 3

build=${BUILD:-../build/model}
threads=${THREADS:-4}
limit=${LIMIT:-300}
mkdir -p "$build"

source="$build/$name.m"
cp "$model" "$source"
for expression in "$@"; do
  before=$(cksum < "$source")
  sed -i "$expression" "$source"
  if [ "$before" = "$(cksum < "$source")" ]; then
    echo "$name: edit $expression matched nothing"
    exit 1
  fi
done

rumur --quiet --threads "$threads" --deadlock-detection off \
  --output "$build/$name.c" "$source" || exit 1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, did not finish within $limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: pass, $states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, see $build/$name.log"
  grep -E 'failed|error' "$build/$name.log" | head -n 5
  exit 1
fi

if [ "$status" -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
  echo "$name: refuted as expected ($expect), $states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\", see $build/$name.log"
exit 1
