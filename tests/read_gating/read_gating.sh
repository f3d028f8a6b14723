#!/bin/sh
# read clock gate check: read_gating.sh func|shift SOURCE WORK [TESTS], SOURCE holding the rtl/ to
# check and TESTS the bench runs in func (the workload)
set -eu
mode=$1
source=$2
work=$3
tests=${4:-}
here=$(dirname "$0")
mkdir -p $work
rm -f $work/run_*.log

# RTL and bench files from the design description, the RTL taken from SOURCE
rtl=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open('design.json'))['files']))" $source)
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
workload=$(python3 -c "import json; print(next(p for p in json.load(open('design.json'))['bench']['plusargs'] if 'workload' in p))")
runs=$workload
[ -z "$tests" ] || runs=$(for test in $tests; do printf "+test=%s " $test; done)
plusargs_before=""
plusargs_after="+read_gating=func +period_ns=$period"

case $mode in
  func)
    top=aralia_foht_tb
    files="$rtl $bench"
    ;;
  shift)
    top=shift_tb
    files="$rtl sim/fakeregfile_128x64.v $here/shift_tb.sv"
    runs=+read_gating=shift
    plusargs_after=""
    ;;
  *)
    echo "READ-GATING FAIL unknown mode $mode"
    exit 1
    ;;
esac

# the sign-off bench's Verilator options, with the project's own cell models
# Split C++ at -O0 builds about five times faster than one large file at -O1, and the workload
# still runs in seconds.
verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module $top \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 -CFLAGS -O0 -Itb --Mdir $work/obj \
  sim/cells_asap7.v $files $here/read_gate_monitor.sv $here/read_gate_bind.sv \
  > $work/verilate.log 2>&1 ||
  { tail -20 $work/verilate.log; echo "READ-GATING FAIL $mode: build"; exit 1; }

# A high error limit lets every macro print its summary. Each run must show all 12 macros, none
# failing, and the testbench's own verdict.
verdict=ok
for run in $runs; do
  log=$work/run_$run.log
  status=0
  timeout 300 $work/obj/V$top +verilator+seed+1 +verilator+error+limit+100 $plusargs_before $run $plusargs_after \
    > $log 2>&1 || status=$?
  grep -E "^(read gate|READ-GATE|SHIFT|BENCH|FIGURE)|READ-GATE FAIL" $log || tail -20 $log

  macros=$(grep -c "^read gate " $log || true)
  failed=$(grep -c "READ-GATE FAIL" $log || true)
  [ $status -eq 0 ] || verdict="$run exit status $status"
  [ "$macros" -eq 12 ] || verdict="$run $macros of 12 macro summaries"
  [ "$failed" -eq 0 ] || verdict="$run $failed macros failing"
  if [ $mode = shift ]; then
    cycles=$(sed -n 's/^SHIFT scan_clk cycles //p' $log)
    [ -n "$cycles" ] && [ "$cycles" -gt 0 ] || verdict="no scan_clk cycle count"
    [ -z "$cycles" ] || [ $(grep "^read gate " $log | grep -vc " cycles $cycles " || true) -eq 0 ] ||
      verdict="macro cycle counts differ from $cycles scan_clk cycles"
  else
    grep -q "^BENCH PASS" $log && ! grep -q "BENCH FAIL" $log || verdict="$run without BENCH PASS"
  fi
done

if [ "$verdict" = ok ]; then
  echo "READ-GATING $mode PASS"
else
  echo "READ-GATING $mode FAIL: $verdict"
  exit 1
fi
