#!/bin/sh
# power_window.sh [SOURCE] [WORK]: times of the workload's throughput window (tp_on) on the RTL of SOURCE,
# which holds design.json, rtl/, tb/, model/ and sim/ (default the project), built in WORK
set -eu
here=$(cd "$(dirname "$0")/.." && pwd)
source=$(cd "${1:-.}" && pwd)
work=${2:-build/power_window}
mkdir -p $work
work=$(cd $work && pwd)
rm -rf $work/tb $work/obj $work/run.log

# the testbench with a display at each edge of tp_on, which the stimulus sets on clk_rx0 edges, so the
# window does not move with the design's latency
cp -r $source/tb $work/tb
tests=$work/tb/aralia_foht_tests.svh
for edge in 1 0; do
  count=$(grep -c "^ *tp_on = 1'b$edge;$" $tests || true)
  [ "$count" -eq 1 ] || { echo "POWER WINDOW FAIL: tp_on = 1'b$edge found $count times in the testbench"; exit 1; }
done
sed -i \
  -e "s/^\( *\)tp_on = 1'b1;$/&\n\1\$display(\"WINDOW on %0.3f\", \$realtime);/" \
  -e "s/^\( *\)tp_on = 1'b0;$/&\n\1\$display(\"WINDOW off %0.3f first %0.3f last %0.3f words %0d\", \$realtime, tp_first, tp_last, tp_words);/" \
  $tests

# files, workload and period from the design description
cd $source
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(f.replace('tb/', '$work/tb/', 1) for f in json.load(open('design.json'))['bench']['files']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
workload=$(python3 -c "import json; print(next(p for p in json.load(open('design.json'))['bench']['plusargs'] if 'workload' in p))")

# the sign-off bench's Verilator options, with the project's own cell models
verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module aralia_foht_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -CFLAGS -O1 -I$work/tb -Itb -Isim -Imodel -Irtl --Mdir $work/obj \
  $here/sim/cells_asap7.v $rtl $bench > $work/verilate.log 2>&1 ||
  { tail -20 $work/verilate.log; echo "POWER WINDOW FAIL: build"; exit 1; }

status=0
timeout 300 $work/obj/Varalia_foht_tb +verilator+seed+1 $workload +period_ns=$period > $work/run.log 2>&1 || status=$?
grep -E "^(WINDOW|FIGURE|BENCH)" $work/run.log || tail -20 $work/run.log
[ $status -eq 0 ] || { echo "POWER WINDOW FAIL: exit status $status"; exit 1; }
grep -q "^BENCH PASS" $work/run.log && ! grep -q "BENCH FAIL" $work/run.log ||
  { echo "POWER WINDOW FAIL: no BENCH PASS"; exit 1; }

from=$(sed -n 's/^WINDOW on \([0-9.]*\)$/\1/p' $work/run.log)
to=$(sed -n 's/^WINDOW off \([0-9.]*\) .*/\1/p' $work/run.log)
[ -n "$from" ] && [ -n "$to" ] || { echo "POWER WINDOW FAIL: no window in the run"; exit 1; }
echo "power window: $workload +period_ns=$period, tp_on from $from to $to ns"
echo "from_ns = $from"
echo "to_ns = $to"

# the window configuration must state the same times
config=signoff/aralia_foht_window.toml
if [ -f $config ]; then
  stated=$(sed -n -e 's/^from_ns = //p' -e 's/^to_ns = //p' $config | tr '\n' ' ')
  [ "$stated" = "$from $to " ] || { echo "POWER WINDOW FAIL: $config states $stated"; exit 1; }
  echo "POWER WINDOW PASS: $config states the same times"
fi
