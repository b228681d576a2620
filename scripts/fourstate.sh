#!/usr/bin/env bash
set -u

root=.
work=build/checks_work/fourstate
dma=tests/cases/smoke/dma.hex
limit=600
while [ $# -gt 0 ]; do
  case "$1" in
    --root) root=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --dma) dma=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) echo "CHECK fourstate FAIL - unknown argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "CHECK fourstate FAIL $1"
  exit 1
}

# TOOLS AND SOURCES
for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "- $tool not found"
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_cells" ] || fail "- kit cell models missing: $kit_cells"
[ -f "$root/rtl/dre_pkg.sv" ] || fail "- $root/rtl/dre_pkg.sv missing"
[ -f "$dma" ] || fail "- smoke case missing: $dma"
bench=tb/dre_fourstate_tb.sv
[ -f "$bench" ] || fail "- $bench missing"

sources=("$root/rtl/dre_pkg.sv")
for file in "$root"/rtl/*.sv "$root"/models/*.sv; do
  [ "$(basename "$file")" = dre_pkg.sv ] || sources+=("$file")
done

mkdir -p "$work"
log=$work/compile.log
run_log=$work/run.log

# COMPILE
# The kit's clock gate model compiles in Icarus, so it is read as a library. Two kinds of
# 'sorry' are harmless and dropped: the kit's edge paths with ifnone only carry zero delays,
# and a constant select in always_comb only widens the sensitivity list.
iverilog -g2012 -o "$work/fourstate.vvp" -s dre_fourstate_tb \
  "${sources[@]}" "$bench" -l "$kit_cells" >"$log" 2>&1
status=$?
grep -v -e 'sorry: ifnone with an edge-sensitive path' \
  -e 'sorry: constant selects in always_\* processes' "$log" >"$work/compile_notes.log"
problems=(-e ': error' -e 'sorry:' -e 'assert' -e 'Abort' -e 'give up')
if [ $status -ne 0 ] || grep -q "${problems[@]}" "$work/compile_notes.log"; then
  grep "${problems[@]}" "$work/compile_notes.log" | head -40
  first=$(grep -m1 "${problems[@]}" "$work/compile_notes.log")
  fail "- Icarus cannot build the RTL (exit $status): ${first:-no message, see $log}"
fi

# SIMULATE
timeout "$limit" vvp -n "$work/fourstate.vvp" +dma="$dma" >"$run_log" 2>&1
status=$?
[ $status -eq 124 ] && fail "- simulation timed out after $limit s"
grep -e '^FOURSTATE UNKNOWN' "$run_log" | head -20
results=$(grep -c '^FOURSTATE RESULT' "$run_log")
[ "$results" -eq 1 ] || fail "- $results result lines in $run_log (exit $status)"
[ $status -eq 0 ] || fail "- vvp exit $status"
line=$(grep '^FOURSTATE RESULT' "$run_log")
case "$line" in
  "FOURSTATE RESULT PASS "*)
    echo "CHECK fourstate PASS ${line#FOURSTATE RESULT PASS }"
    ;;
  "FOURSTATE RESULT FAIL "*)
    fail "${line#FOURSTATE RESULT FAIL }"
    ;;
  *)
    fail "- unparsed result line: $line"
    ;;
esac
