#!/usr/bin/env bash
# Clock insertion delay and skew of the top with its eight quads, settings from metrics.mk
set -uo pipefail

out=${1:?usage: clock_insertion.sh OUT_DIR}
here=$(cd "$(dirname "$0")" && pwd)
seconds=${CLOCK_SECONDS:-1800}
threads=${THREADS:-4}

fail() {
  echo "clock_insertion: FAIL: $*"
  exit 1
}

for file in "$CLOCK_QUAD_NETLIST" "$CLOCK_LINK_NETLIST" "$CLOCK_SDC"; do
  [ -f "$file" ] || fail "missing $file"
done
for corner in slow fast; do
  for name in CLOCK_QUAD_SPEF_$corner CLOCK_LINK_SPEF_$corner; do
    [ -f "${!name:-}" ] || fail "missing $name ${!name:-(unset)}"
  done
done

rm -rf "$out"
mkdir -p "$out/libs"

# Clock gates in a run-time copy of the Liberty, as for flat timing
# The kit's clock gates pass a clock edge only when ENA or SE is 1, so a gate
# held enabled would leave its registers without a clock arrival.
for corner in slow fast; do
  libs=()
  name=CLOCK_LIBS_$corner
  for lib in ${!name} $CLOCK_MACRO_LIBS; do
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

quads=$(sed -n 's/^ *fsb_quad \(u_[A-Za-z0-9_]*\) .*/\1/p' "$CLOCK_LINK_NETLIST")
[ -n "$quads" ] || fail "no fsb_quad instance in $CLOCK_LINK_NETLIST"

failures=0
table="$out/clock_insertion.txt"
{
  echo "Clock insertion delay and skew, flat, func mode, ps"
  echo "least, most and skew without derates; spread = latest late minus earliest early arrival with derates"
  echo
  printf '%-10s %-6s %-17s %6s %8s %8s %8s %8s\n' clock corner sinks count least most skew spread
} > "$table"

for corner in slow fast; do
  quad_spef=CLOCK_QUAD_SPEF_$corner
  link_spef=CLOCK_LINK_SPEF_$corner
  spefs="=${!link_spef}"
  for quad in $quads; do
    spefs+=" $quad=${!quad_spef}"
  done
  log="$out/$corner.log"
  CLOCK_LIBS="$(cat "$out/libs.$corner")" CLOCK_NETLISTS="$CLOCK_QUAD_NETLIST $CLOCK_LINK_NETLIST" CLOCK_TOP=fsb_link \
    CLOCK_SDC="$CLOCK_SDC" CLOCK_SPEFS="$spefs" CLOCK_OUT="$out/$corner" \
    timeout "$seconds" sta -no_init -threads "$threads" -exit "$here/clock_insertion.tcl" > "$log" 2>&1
  [ $? = 124 ] && echo "clock_insertion: error timed out after $seconds s" >> "$log"

  label=$([ $corner = slow ] && echo SS || echo FF)
  rows=0
  while read -r line; do
    if [[ $line =~ ^clock_insertion:\ row\ ([a-z_0-9]+)\ ([a-z_,]+)\ ([0-9]+)\ (-?[0-9.]+)\ (-?[0-9.]+)\ ([0-9.]+)\ ([0-9.]+)$ ]]; then
      printf '%-10s %-6s %-17s %6s %8s %8s %8s %8s\n' "${BASH_REMATCH[1]}" "$label" "${BASH_REMATCH[2]//_/ }" \
        "${BASH_REMATCH[3]}" "${BASH_REMATCH[4]}" "${BASH_REMATCH[5]}" "${BASH_REMATCH[6]}" "${BASH_REMATCH[7]}" >> "$table"
      rows=$((rows + 1))
    elif [[ $line == "clock_insertion: "* && $line != "clock_insertion: done" && $line != "clock_insertion: error"* ]]; then
      echo "clock_insertion: $corner: unparsed line: $line"
      failures=$((failures + 1))
    fi
  done < "$log"
  if ! grep -q '^clock_insertion: done$' "$log" || [ $rows = 0 ]; then
    echo "clock_insertion: $corner did not finish: see $log"
    grep -m 3 -e '^clock_insertion: error' -e '^Error' "$log"
    failures=$((failures + 1))
  fi
done

cat "$table"
if [ $failures -gt 0 ]; then
  echo "clock_insertion: FAIL"
  exit 1
fi
echo "clock_insertion: PASS"
