#!/usr/bin/env bash
# Build the quad and fsb_link benches and run each of their runs; --sim=other runs the fsb_link main runs in $SIM_CMD as well
set -u
cd "$(dirname "$0")/.."

other=0
for arg in "$@"; do
  case "$arg" in
    --sim=other) other=1 ;;
    --sim=verilator) other=0 ;;
    *) echo "usage: tb/run.sh [--sim=other]" >&2; exit 2 ;;
  esac
done

runs=(
  "+test=sustained_workload"
  "+test=idle"
  "+test=errors"
  "+test=training"
  "+test=backpressure"
  "+test=gating"
  "+test=resets"
  "+test=apb"
  "+test=detection"
  "+test=full_stripe"
  "+test=idle_after_traffic"
  "+test=nak_replay"
  "+test=retrain_races"
)

out=build/tb
mkdir -p "$out"

# Clock gate cell for simulation; the kit's model relies on timing checks that Verilator drops
cat > "$out/icg_cell.v" <<'CELL'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
CELL

sources=(models/fakeram_256x64.v models/fakeregfile_128x64.v "$out/icg_cell.v" -f rtl/fsb_link.f -f tb/fsb_link_tb.f)
passed=0
failed=0

judge() {
  local name=$1 log=$2 seconds=$3
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '%-28s pass  %5ss\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL  %5ss  (%s)\n' "$name" "$seconds" "$log"
    grep -m 5 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /'
  fi
}

run_all() {
  local label=$1
  shift
  for plusargs in "${runs[@]}"; do
    local name log start stop
    name=$(echo "$plusargs" | sed -e 's/+//g' -e 's/ /,/g')
    log="$out/$label.$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$@" $plusargs +period_ns=1 > "$log" 2>&1
    stop=$(date +%s.%N)
    judge "$label $name" "$log" "$(printf '%.1f' "$(echo "$stop - $start" | bc)")"
    grep '^FIGURE' "$log" | sed 's/^/    /'
  done
}

# Unit bench of the quad: wide, narrow and small lane skew, and none
quad_sources=(models/fakeram_256x64.v models/fakeregfile_128x64.v "$out/icg_cell.v" -f rtl/quad.f -f tb/fsb_quad_front_tb.f)
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module fsb_quad_front_tb -Itb \
    -Mdir "$out/quad_obj" "${quad_sources[@]}" > "$out/quad_build.log" 2>&1; then
  for plusargs in "" "+skew=narrow" "+skew=small" "+no_skew"; do
    name=$(echo "${plusargs:-+skew=wide}" | sed -e 's/+//g')
    log="$out/quad_front.$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$out/quad_obj/Vfsb_quad_front_tb" $plusargs +period_ns=1 > "$log" 2>&1
    stop=$(date +%s.%N)
    judge "quad_front $name" "$log" "$(printf '%.1f' "$(echo "$stop - $start" | bc)")"
    grep '^FIGURE' "$log" | sed 's/^/    /'
  done
else
  echo "the quad bench does not build, see $out/quad_build.log"
  failed=$((failed + 1))
fi

# Quad bench with clock gate watchers
internal_sources=(models/fakeram_256x64.v models/fakeregfile_128x64.v "$out/icg_cell.v" -f rtl/quad.f -f tb/fsb_quad_internal_tb.f)
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module fsb_quad_internal_tb -Itb \
    -Mdir "$out/quad_internal_obj" "${internal_sources[@]}" > "$out/quad_internal_build.log" 2>&1; then
  for test in gates detection; do
    log="$out/quad_internal.$test.log"
    start=$(date +%s.%N)
    "$out/quad_internal_obj/Vfsb_quad_internal_tb" "+test=$test" +period_ns=1 > "$log" 2>&1
    stop=$(date +%s.%N)
    judge "quad_internal $test" "$log" "$(printf '%.1f' "$(echo "$stop - $start" | bc)")"
  done
else
  echo "the quad internal bench does not build, see $out/quad_internal_build.log"
  failed=$((failed + 1))
fi

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module fsb_link_tb -Itb \
    -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1; then
  echo "the bench does not build, see $out/build.log"
  grep -m 10 '%Error' "$out/build.log"
  echo "$passed passed, $((failed + ${#runs[@]})) failed"
  exit 1
fi
run_all verilator "$out/obj/Vfsb_link_tb"

# Internal bench: clock gates and receive stripe writes, seen through binds on the cells
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module fsb_link_internal_tb -Itb \
    -Mdir "$out/internal_obj" models/fakeram_256x64.v models/fakeregfile_128x64.v "$out/icg_cell.v" \
    -f rtl/fsb_link.f -f tb/fsb_link_internal_tb.f > "$out/internal_build.log" 2>&1; then
  for test in resets idle fill; do
    log="$out/internal.$test.log"
    start=$(date +%s.%N)
    "$out/internal_obj/Vfsb_link_internal_tb" "+test=$test" +period_ns=1 > "$log" 2>&1
    stop=$(date +%s.%N)
    judge "internal $test" "$log" "$(printf '%.1f' "$(echo "$stop - $start" | bc)")"
  done
else
  echo "the internal bench does not build, see $out/internal_build.log"
  failed=$((failed + 1))
fi

if [ "$other" = 1 ]; then
  if [ -z "${SIM_CMD:-}" ]; then
    echo "SIM_CMD is not set; the make include sets it"
    failed=$((failed + 1))
  else
    # shellcheck disable=SC2086
    run_all other $SIM_CMD "${sources[@]}" +incdir+tb --top fsb_link_tb
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
