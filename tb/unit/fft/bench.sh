# FFT unit runs, sourced by scripts/unit_tests.sh

local dir=$OUT/fft
local files="$KIT_CELLS $KIT_SRAMS $RTL/fde_pkg.sv $RTL/fde_clock_gate.sv $RTL/fde_fft_*.sv $RTL/fde_fft.sv $WRAPPERS $TB/fft/tb_fft.sv"
mkdir -p $dir/model $dir/cases $dir/bad
python3 $TB/fft/make_vectors.py --seed 9 --out $dir/model > $dir/model.log || return 1
python3 $TB/fft/case_vectors.py $dir/cases > $dir/cases.log || return 1
build_or_fail fft tb_fft $files || return 1
run fft/model "^PASS" $dir/sim --seed=7 +dir=$dir/model
run fft/cases "^PASS" $dir/sim --seed=7 +dir=$dir/cases

# one expected value wrong
cp $dir/model/stim.hex $dir/bad/
python3 - $dir/model/expect.hex $dir/bad/expect.hex <<'EOF'
import sys
lines = open(sys.argv[1]).read().splitlines()
fields = lines[3999].split()
fields[2] = '%08x' % (int(fields[2], 16) ^ 1)
lines[3999] = ' '.join(fields)
open(sys.argv[2], 'w').write('\n'.join(lines) + '\n')
EOF
expect_fail fft/bad_expectation "output 3999: got" $dir/sim +dir=$dir/bad

if [ $MODE = full ]; then
  mkdir -p $dir/zero $dir/one
  python3 $TB/fft/make_vectors.py --seed 5 --shifts 000000000,010010001,001000100,100000001 --out $dir/zero > /dev/null
  python3 $TB/fft/make_vectors.py --seed 3 --shifts 111111111,111111111,111111111,111111111 --out $dir/one > /dev/null
  build_or_fail fft_zero tb_fft "-DFWD=9'b000000000" "-DINV=9'b100010010" "-DLAG=9'b001000100" "-DTAPS=9'b100000001" $files &&
    run fft/shifts_zero "^PASS" $OUT/fft_zero/sim +dir=$dir/zero
  build_or_fail fft_one tb_fft "-DFWD=9'b111111111" "-DINV=9'b111111111" "-DLAG=9'b111111111" "-DTAPS=9'b111111111" $files &&
    run fft/shifts_one "^PASS" $OUT/fft_one/sim +dir=$dir/one
fi
