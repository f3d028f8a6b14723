#!/bin/sh
# bench fault check: bench_fault.sh PATCH WORK
# PATCH plants one fault in a copy of rtl/ under WORK; its header names the bench run that must
# catch it ("run: NAME") and the text that the run's BENCH FAIL line must hold ("says: TEXT").
# The bench is built on the patched copy and the run must fail with that text; a run that passes,
# fails otherwise, or cannot be built or started fails the check.
set -eu
patch_file=$1
work=$2
name=$(basename "$patch_file" .patch)
run=$(sed -n 's/^run: //p' "$patch_file")
says=$(sed -n 's/^says: //p' "$patch_file")
[ -n "$run" ] && [ -n "$says" ] || { echo "BENCH-FAULT FAIL $name: no 'run:' or 'says:' line"; exit 1; }

echo "bench fault $name: +test=$run on a copy of the RTL patched by $patch_file must fail with '$says'"
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/"
patch -s -d "$work" -p1 --no-backup-if-mismatch < "$patch_file" ||
  { echo "BENCH-FAULT FAIL $name: the patch does not apply"; exit 1; }
if diff -r -q rtl "$work/rtl" > /dev/null; then
  echo "BENCH-FAULT FAIL $name: the patch changes nothing"
  exit 1
fi

# RTL and bench files from the design description, the RTL taken from the patched copy
rtl=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open('design.json'))['files']))" "$work")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
top=$(python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
python3 -c "import json, sys; sys.exit(0 if '+test=$run' in json.load(open('design.json'))['bench']['plusargs'] else 1)" ||
  { echo "BENCH-FAULT FAIL $name: +test=$run is not a run of the bench"; exit 1; }

# the sign-off bench's Verilator options, with the project's own cell models, as the read gate check
verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module "$top" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 -CFLAGS -O0 -Itb \
  --Mdir "$work/obj" sim/cells_asap7.v $rtl $bench > "$work/verilate.log" 2>&1 ||
  { tail -20 "$work/verilate.log"; echo "BENCH-FAULT FAIL $name: build"; exit 1; }

status=0
timeout 300 "$work/obj/V$top" +verilator+seed+1 "+test=$run" "+period_ns=$period" > "$work/run.log" 2>&1 || status=$?
grep -E "BENCH (PASS|FAIL)" "$work/run.log" | head -5 || true
if grep -qF "BENCH FAIL $says" "$work/run.log"; then
  echo "BENCH-FAULT PASS $name: +test=$run fails with: $says"
else
  echo "BENCH-FAULT FAIL $name: +test=$run printed no BENCH FAIL with '$says' (exit status $status)"
  exit 1
fi
