#!/bin/sh
set -eu
lef=${FAULT_BUILD:-build/flow}/views/aralia_foht.lef
sed -i '/^  PIN clk_rx2$/,/^  END clk_rx2$/{/USE CLOCK/d}' $lef
grep -A2 '^  PIN clk_rx2$' $lef
