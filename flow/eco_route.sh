#!/bin/sh
# detailed route after the post-route ECO: tries of flow/eco_route.tcl, each a session of its own, until
# one leaves no violation. Tries 1 and 2 lay the nets without wires; a try that stops on a pin without an
# access point (DRT-1231) is followed by one from the same database with those pins' nets unrouted too,
# and a try that ends with violations by one from its own database with the violations' nets unrouted.
# Try 3 lays every signal net again from its guides and try 4 mends what that left. The first clean
# try's database, parasitics and reports become the stage's; with none, the stage fails
# usage: eco_route.sh OPEN_DB OUT_DB OUT_SPEF (BUILD, THREADS and OPENROAD from the environment)
set -eu
open_db=$1
out_db=$2
out_spef=$3
input=$open_db
nets=
try=0
for kind in nets nets whole nets; do
  try=$((try + 1))
  name=eco_func_try$try
  rm -f "$BUILD/$name.odb" "$BUILD/$name.result" "$BUILD/$name.result.nets"
  ROUTE_IN=$input ROUTE_OUT=$BUILD/$name.odb ROUTE_KIND=$kind ROUTE_NETS=$nets ROUTE_RESULT=$BUILD/$name.result \
    ROUTE_REPORT=$name ROUTE_SPEF=$BUILD/$name.spef \
    $OPENROAD flow/eco_route.tcl > "$BUILD/5_$name.log" 2>&1 || { tail -20 "$BUILD/5_$name.log"; exit 1; }
  status=$(sed -n 's/^status //p' "$BUILD/$name.result")
  echo "eco route: try $try ($kind): $status, $(sed -n 's/^violations //p' "$BUILD/$name.result") violations"
  case $status in
    clean)
      cp "$BUILD/$name.odb" "$out_db"
      cp "$BUILD/$name.spef" "$out_spef"
      cp "$BUILD/${name}_after_timing.rpt" "$BUILD/eco_func_after_timing.rpt"
      exit 0
      ;;
    stopped)
      # the same input again, with the named pins' nets unrouted too
      nets=$BUILD/$name.result.nets
      ;;
    violations)
      input=$BUILD/$name.odb
      nets=$BUILD/$name.result.nets
      ;;
    *)
      echo "eco route: try $try wrote no status"
      exit 1
      ;;
  esac
done
echo "eco route: no try was clean; the last try's violations are in $BUILD/eco_func_try${try}_drc.rpt"
exit 1
