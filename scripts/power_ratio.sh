#!/usr/bin/env bash
# Idle-to-load standard-cell power from gate-level activity of the bench, settings from metrics.mk
set -uo pipefail

out=${1:?usage: power_ratio.sh OUT_DIR}
here=$(cd "$(dirname "$0")" && pwd)
threads=${THREADS:-4}
run_seconds=${POWER_RUN_SECONDS:-900}

fail() {
  echo "power_ratio: $*" >&2
  exit 1
}

for file in $POWER_QUAD_NETLIST $POWER_QUAD_SPEF $POWER_CELL_LIBS $POWER_MACRO_LIBS $POWER_MACRO_MODELS \
    $POWER_RTL_LIST $POWER_BENCH_LIST; do
  [ -f "$file" ] || fail "missing $file"
done
top_routed=0
if [ -n "${POWER_LINK_NETLIST:-}" ] && [ -f "$POWER_LINK_NETLIST" ]; then
  [ -f "${POWER_LINK_SPEF:-}" ] || fail "the top's netlist has no SPEF: ${POWER_LINK_SPEF:-unset}"
  top_routed=1
fi

mkdir -p "$out"
find "$out" -mindepth 1 -maxdepth 1 ! -name obj -exec rm -rf {} +

# Cell models
# Functions come from the typical Liberty. Its clock gates are state tables,
# which the reader skips, so they get a latch model here.
cell_files=()
for lib in $POWER_CELL_LIBS; do
  copy="$out/libs/$(basename "$lib" .gz)"
  mkdir -p "$out/libs"
  zcat -f "$lib" > "$copy" || fail "cannot read $lib"
  cell_files+=("$copy")
done
read_cells=""
for lib in "${cell_files[@]}"; do
  read_cells+="read_liberty -ignore_miss_func -ignore_miss_dir $lib; "
done
yosys -q -p "${read_cells}write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "cell models: see $out/cells.log"
grep -h -o 'cell (ICG[A-Za-z0-9_]*)' "${cell_files[@]}" | sed 's/cell (\(.*\))/\1/' | sort -u | while read -r gate; do
  cat <<MODEL
module $gate (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL
done > "$out/clock_gates.v"
rm -rf "$out/libs"

# Sources: the RTL of the top, the routed quad in place of its RTL, or the
# routed top with the quad when the top is routed
list_files() {
  sed -e 's://.*$::' -e 's:#.*$::' -e '/^[+-]/d' -e '/^\s*$/d' "$1"
}
sources=("$out/cells.v" "$out/clock_gates.v" $POWER_MACRO_MODELS)
if [ "$top_routed" = 1 ]; then
  sources+=("$POWER_QUAD_NETLIST" "$POWER_LINK_NETLIST")
  echo "activity: the routed top and the routed quad, gate level" > "$out/source.txt"
else
  quad_rtl=$(grep -l -E '^\s*module\s+fsb_quad\b' $(list_files "$POWER_RTL_LIST")) \
    || fail "no file of $POWER_RTL_LIST defines fsb_quad"
  for file in $(list_files "$POWER_RTL_LIST"); do
    [ "$file" = "$quad_rtl" ] || sources+=("$file")
  done
  sources+=("$POWER_QUAD_NETLIST")
  echo "activity: the top's RTL with the routed quad, gate level, in all eight places" > "$out/source.txt"
fi
bench_files=($(list_files "$POWER_BENCH_LIST") "$here/power_ratio.sv")
sources+=("${bench_files[@]}")

# Nets of the netlists are traced, and each cell pin takes its net's
# activity later. Tracing every cell pin made the build take 15 minutes.
# The top stays a module of its own, since its nets would otherwise be
# inlined into the bench and traced with the bench's settings.
{
  echo '`verilator_config'
  for file in "$out/cells.v" "$out/clock_gates.v" $POWER_MACRO_MODELS; do
    echo "tracing_off -file \"$file\""
  done
  echo 'no_inline -module "fsb_link"'
} > "$out/trace.vlt"

# The build takes a quarter of an hour at the top, so it is kept while its
# sources and options stay the same.
options=(--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --trace-saif --trace-underscore
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
  --top-module power_ratio_top -Itb)
stamp=$( (cat "$out/trace.vlt" "${sources[@]}"; echo "${options[*]} ${sources[*]}") | sha256sum | cut -d' ' -f1)
bench="$out/obj/Vpower_ratio_top"
if [ -x "$bench" ] && [ "$(cat "$out/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "power_ratio: gate-level bench unchanged"
else
  rm -rf "$out/obj"
  timeout "${POWER_BUILD_SECONDS:-3600}" verilator "${options[@]}" -j "$threads" -Mdir "$out/obj" \
      "$out/trace.vlt" "${sources[@]}" > "$out/build.log" 2>&1 \
    || { grep -m 10 '%Error' "$out/build.log"; fail "the bench does not build at gate level: see $out/build.log"; }
  echo "$stamp" > "$out/obj/stamp"
fi

# Runs
# One whole run gives the window and the verdict; two runs stopped at the
# window's ends give the activity up to each end.
run() {
  local name=$1
  shift
  timeout "$run_seconds" "$bench" +verilator+rand+reset+0 "$@" +period_ns=1 \
    > "$out/$name.log" 2>&1
  local status=$?
  [ $status = 124 ] && fail "run $name timed out after $run_seconds s"
  return 0
}

figure() {
  sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$2" | head -1
}

if [ "$top_routed" = 1 ]; then
  netlists=("$POWER_QUAD_NETLIST" "$POWER_LINK_NETLIST")
  places=(--place power_ratio_top.bench.dut=fsb_link)
else
  netlists=("$POWER_QUAD_NETLIST")
  places=()
  for q in 0 1 2 3 4 5 6 7; do
    places+=(--place "power_ratio_top.bench.dut.u_quad$q=fsb_quad")
  done
fi

# The third window, idle after traffic, is reported but not judged
for pair in sustained_workload:load idle:idle idle_after_traffic:idle_after; do
  test=${pair%%:*}
  window=${pair##*:}
  run "$test" "+test=$test"
  grep -q '^BENCH PASS$' "$out/$test.log" || {
    grep -m 5 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$out/$test.log"
    fail "test=$test fails at gate level: see $out/$test.log"
  }
  from=$(figure "${window}_from_ns" "$out/$test.log")
  to=$(figure "${window}_to_ns" "$out/$test.log")
  [ -n "$from" ] && [ -n "$to" ] && [ "$to" -gt "$from" ] \
    || fail "test=$test printed no ${window}_from_ns and ${window}_to_ns"
  echo "$window $test $from $to" >> "$out/windows.txt"
  for end in from to; do
    stop=$([ $end = from ] && echo "$from" || echo "$to")
    run "$test.$end" "+test=$test" "+power_saif=$out/$test.$end.saif" "+power_stop_ns=$stop"
    [ -s "$out/$test.$end.saif" ] || fail "run $test.$end wrote no activity: see $out/$test.$end.log"
    # Runs are repeatable, so a stopped run saw the same window start.
    if [ $end = to ]; then
      seen=$(figure "${window}_from_ns" "$out/$test.$end.log")
      [ "$seen" = "$from" ] || fail "run $test.$end saw the window start at ${seen:-no time}, not $from"
    fi
  done
  python3 "$here/power_ratio.py" window "$out/$test.from.saif" "$out/$test.to.saif" \
    --scope power_ratio_top.bench.dut --netlists "${netlists[@]}" "${places[@]}" -o "$out/$window.saif" \
    || fail "activity window of test=$test"
  rm -f "$out/$test.from.saif" "$out/$test.to.saif"
done

# Power at the typical corner
if [ "$top_routed" = 1 ]; then
  export POWER_SDC=$POWER_LINK_SDC POWER_TOP=fsb_link POWER_NETLISTS="$POWER_QUAD_NETLIST $POWER_LINK_NETLIST"
  export POWER_SPEFS="=$POWER_LINK_SPEF $(for q in 0 1 2 3 4 5 6 7; do printf 'u_quad%s=%s ' $q "$POWER_QUAD_SPEF"; done)"
  export POWER_SCOPES="all=power_ratio_top/bench/dut"
else
  export POWER_SDC=$POWER_QUAD_SDC POWER_TOP=fsb_quad POWER_NETLISTS="$POWER_QUAD_NETLIST" POWER_SPEFS="=$POWER_QUAD_SPEF"
  export POWER_SCOPES="$(for q in 0 1 2 3 4 5 6 7; do printf 'u_quad%s=power_ratio_top/bench/dut/u_quad%s ' $q $q; done)"
fi
export POWER_LIBS="$POWER_CELL_LIBS $POWER_MACRO_LIBS" POWER_OUT="$out" POWER_MACROS="$POWER_MACRO_NAMES" POWER_WINDOWS="load idle idle_after"
# About eleven minutes a window at the top
timeout "${POWER_STA_SECONDS:-3600}" sta -no_init -exit "$here/power_ratio.tcl" > "$out/sta.log" 2>&1
status=$?
[ $status = 124 ] && fail "power analysis timed out"
grep -q '^power_ratio: done$' "$out/sta.log" || { tail -5 "$out/sta.log"; fail "power analysis failed: see $out/sta.log"; }

python3 "$here/power_ratio.py" judge "$out" --limit-pct "${POWER_LIMIT_PCT:-18}" --top-routed "$top_routed" \
  --netlists "${netlists[@]}"
