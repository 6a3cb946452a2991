#!/bin/sh
# check.sh SOURCE NAME OUTDIR pass|fail [CONSTANT VALUE]
set -u
source=$1
name=$2
outdir=$3
expect=$4
constant=${5:-}
value=${6:-}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

mkdir -p "$outdir"
if [ -n "$constant" ]; then
  sed -e "s/^  $constant : [0-9]*;/  $constant : $value;/" "$source" > "$outdir/$name.m"
  if cmp -s "$source" "$outdir/$name.m"; then
    echo "$name: $constant is not a constant of $source"
    exit 1
  fi
else
  cp "$source" "$outdir/$name.m"
fi

rumur --threads "$threads" --pack-state off "$outdir/$name.m" --output "$outdir/$name.c" || exit 1
cc -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$outdir/$name" > "$outdir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '^[[:space:]]*[0-9]* states, [0-9]* rules fired' "$outdir/$name.log" | tail -1 | awk '{print $1}')
first=$(grep -A2 'error trace for' "$outdir/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "$name: did not finish in $limit s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$outdir/$name.log"; then
    echo "$name: no error, $states states, $seconds s"
    exit 0
  fi
  echo "$name: FAILED ($first), see $outdir/$name.log"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -q 'error(s) found' "$outdir/$name.log"; then
  echo "$name: caught, $first"
  exit 0
fi
echo "$name: NOT CAUGHT, see $outdir/$name.log"
exit 1
