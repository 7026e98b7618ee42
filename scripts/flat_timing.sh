#!/usr/bin/env bash
# Flat setup and hold of the top with its eight quads, settings from metrics.mk
set -uo pipefail

out=${1:?usage: flat_timing.sh OUT_DIR}
here=$(cd "$(dirname "$0")" && pwd)
seconds=${FLAT_SECONDS:-1800}
threads=${THREADS:-4}

fail() {
  echo "flat_timing: FAIL: $*"
  exit 1
}

for file in "$FLAT_QUAD_NETLIST" "$FLAT_QUAD_SPEF_slow" "$FLAT_QUAD_SPEF_fast"; do
  [ -f "$file" ] || fail "missing $file"
done
for file in "$FLAT_LINK_NETLIST" "$FLAT_LINK_SPEF_slow" "$FLAT_LINK_SPEF_fast"; do
  [ -f "$file" ] || fail "the top is not routed: missing $file, so flat timing could not run"
done

rm -rf "$out"
mkdir -p "$out/libs"

# Clock gates in a run-time copy of the Liberty
# The kit's clock gates pass a clock edge only when ENA or SE is 1, so a gate
# held enabled would leave its registers untimed. The copy drops that condition.
for corner in slow fast; do
  libs=()
  for lib in $(eval echo "\$FLAT_LIBS_$corner") $FLAT_MACRO_LIBS; do
    [ -f "$lib" ] || fail "missing $lib"
    if [[ $(basename "$lib") == *_SEQ_* ]]; then
      copy="$out/libs/$(basename "$lib" .gz)"
      zcat -f "$lib" | sed '/when : "(ENA) + (!ENA \* SE)";/d' > "$copy"
      libs+=("$copy")
    else
      libs+=("$lib")
    fi
  done
  printf '%s ' "${libs[@]}" > "$out/libs.$corner"
done

# The quads by their instance names in the top's netlist
quads=$(sed -n 's/^ *fsb_quad \(u_[A-Za-z0-9_]*\) .*/\1/p' "$FLAT_LINK_NETLIST")
[ -n "$quads" ] || fail "no fsb_quad instance in $FLAT_LINK_NETLIST"

run() {
  local corner=$1 mode=$2
  local spefs="=$(eval echo "\$FLAT_LINK_SPEF_$corner")"
  for quad in $quads; do
    spefs+=" $quad=$(eval echo "\$FLAT_QUAD_SPEF_$corner")"
  done
  FLAT_LIBS="$(cat "$out/libs.$corner")" FLAT_NETLISTS="$FLAT_QUAD_NETLIST $FLAT_LINK_NETLIST" FLAT_TOP=fsb_link \
    FLAT_SDC="constraints/fsb_link.$mode.sdc" FLAT_CROSSINGS_SDC=constraints/fsb_link.flat.tcl FLAT_SPEFS="$spefs" FLAT_OUT="$out/$mode.$corner" \
    timeout "$seconds" sta -no_init -threads "$threads" -exit "$here/flat_timing.tcl" > "$out/$mode.$corner.log" 2>&1
  [ $? = 124 ] && echo "flat_timing: error timed out after $seconds s" >> "$out/$mode.$corner.log"
  return 0
}

failures=0
printf '%-6s %-5s %10s %10s %12s\n' mode corner "setup ps" "hold ps" unannotated
for mode in $FLAT_MODES; do
  [ -f "constraints/fsb_link.$mode.sdc" ] || fail "missing constraints/fsb_link.$mode.sdc"
  [ -f constraints/fsb_link.flat.tcl ] || fail "missing constraints/fsb_link.flat.tcl"
  for corner in slow fast; do
    run "$corner" "$mode"
    log="$out/$mode.$corner.log"
    setup=$(sed -n 's/^flat_timing: setup //p' "$log")
    hold=$(sed -n 's/^flat_timing: hold //p' "$log")
    unannotated=$(sed -n 's/^flat_timing: unannotated \([0-9]*\).*/\1/p' "$log")
    if ! grep -q '^flat_timing: done$' "$log" || [ -z "$setup" ] || [ -z "$hold" ] || [ -z "$unannotated" ]; then
      echo "flat_timing: $mode $corner did not finish: see $log"
      grep -m 3 -e '^flat_timing: error' -e '^Error' "$log"
      failures=$((failures + 1))
      continue
    fi
    printf '%-6s %-5s %10s %10s %12s\n' "$mode" "$corner" "$setup" "$hold" "$unannotated"
    if awk -v setup="$setup" -v hold="$hold" 'BEGIN { exit !(setup < 0 || hold < 0) }'; then
      echo "flat_timing: $mode $corner has negative slack: see $out/$mode.$corner.setup.rpt and .hold.rpt"
      failures=$((failures + 1))
    fi
    if [ "$unannotated" != 0 ]; then
      echo "flat_timing: $mode $corner has $unannotated loaded nets without parasitics"
      failures=$((failures + 1))
    fi
  done
done

if [ $failures -gt 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
