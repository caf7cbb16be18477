#!/bin/bash
# corrupt.sh SIM UNITS CHIPS OUT: every run with one flipped expected value must fail
sim=$1 units=$2 chips=$3 out=$4
status=0

for target in estimator/out.hex:100 estimator/sums.hex:3 weights/out.hex:200 equalizer/out.hex:500 chips/out.hex:300 \
    estimator/correct_out.hex:77 estimator/correct_sums.hex:1 rotation/out.hex:1900; do
  file=${target%%:*}
  line=${target##*:}
  rm -rf "$out" && mkdir -p "$out/units" "$out/chips"
  cp -r "$units/." "$out/units/"
  cp "$chips"/*.hex "$out/chips/"
  case $file in
    chips/*) path=$out/$file ;;
    *) path=$out/units/$file ;;
  esac

  # lowest bit of the last digit on that line
  python3 - "$path" "$line" <<'PY'
import sys
path, number = sys.argv[1], int(sys.argv[2])
lines = open(path).read().split('\n')
text = lines[number - 1]
lines[number - 1] = text[:-1] + '%x' % (int(text[-1], 16) ^ 1)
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
