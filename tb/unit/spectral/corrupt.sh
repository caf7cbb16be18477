#!/bin/bash
# corrupt.sh SIM UNITS CHIPS OUT: every run with one flipped expected value must fail
sim=$1 units=$2 chips=$3 out=$4
status=0

# FILE:LINE[:DIGIT], DIGIT counted from the end of the line (1, the last, by default);
# digit 9 of a sums line is the last of meas
for target in estimator/out.hex:100 estimator/sums.hex:3:9 weights/out.hex:200 weights/out.hex:1 \
    equalizer/out.hex:500 chips/out.hex:300; do
  IFS=: read -r file line digit <<< "$target"
  digit=${digit:-1}
  rm -rf "$out" && mkdir -p "$out/units" "$out/chips"
  cp -r "$units/." "$out/units/"
  cp "$chips"/*.hex "$out/chips/"
  case $file in
    chips/*) path=$out/$file ;;
    *) path=$out/units/$file ;;
  esac

  # lowest bit of that digit
  python3 - "$path" "$line" "$digit" <<'PY'
import sys
path, number, digit = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
lines = open(path).read().split('\n')
text = lines[number - 1]
at = len(text) - digit
lines[number - 1] = text[:at] + '%x' % (int(text[at], 16) ^ 1) + text[at + 1:]
open(path, 'w').write('\n'.join(lines))
PY

  result=$("$sim" +seed=1 +units="$out/units" +chips="$out/chips" 2>&1 | grep -m1 -E "^FAIL|^PASS")
  echo "$target: ${result:-no result}"
  case $result in
    FAIL*) ;;
    *) status=1 ;;
  esac
done
exit $status
