#!/usr/bin/env bash
# The quad's Liberty views against the routed quad's own timing, settings from metrics.mk
set -uo pipefail

out=${1:?usage: liberty_check.sh OUT_DIR}
here=$(cd "$(dirname "$0")" && pwd)
seconds=${LIBERTY_SECONDS:-1800}
threads=${THREADS:-4}

fail() {
  echo "liberty_check: FAIL: $*"
  exit 1
}

for file in "$LIBERTY_NETLIST" "$LIBERTY_SDC"; do
  [ -f "$file" ] || fail "missing $file"
done
for corner in $LIBERTY_CORNERS; do
  for name in LIBERTY_VIEW_$corner LIBERTY_SPEF_$corner; do
    [ -f "${!name:-}" ] || fail "missing $name ${!name:-(unset)}"
  done
  name=LIBERTY_LIBS_$corner
  [ -n "${!name:-}" ] || fail "$name is not set"
  for lib in ${!name}; do
    [ -f "$lib" ] || fail "missing $lib"
  done
done

rm -rf "$out"
mkdir -p "$out"

# The views' SDC without port delays and loads
# The writer of a view sets those aside and sweeps slews and loads instead,
# so the check sets its own at each sampled point.
tr -d '\r' < "$LIBERTY_SDC" | sed -e ':join' -e '/\\$/{N;s/\\\n//;b join}' \
  | grep -v -e '^set_input_delay' -e '^set_output_delay' -e '^set_load' > "$out/ports_free.sdc"
grep -q '^create_clock' "$out/ports_free.sdc" || fail "no clock in $LIBERTY_SDC"

failures=0
for corner in $LIBERTY_CORNERS; do
  view=LIBERTY_VIEW_$corner
  libs=LIBERTY_LIBS_$corner
  spef=LIBERTY_SPEF_$corner
  if ! "$here/liberty_check.py" plan "${!view}" --per-group "${LIBERTY_PER_GROUP:-4}" > "$out/$corner.plan"; then
    cat "$out/$corner.plan"
    failures=$((failures + 1))
    continue
  fi
  LIBERTY_LIBS="${!libs}" LIBERTY_NETLIST="$LIBERTY_NETLIST" LIBERTY_TOP="$LIBERTY_TOP" \
    LIBERTY_SDC="$out/ports_free.sdc" LIBERTY_SPEF="${!spef}" LIBERTY_PLAN="$out/$corner.plan" \
    timeout "$seconds" sta -no_init -threads "$threads" -exit "$here/liberty_check.tcl" > "$out/$corner.log" 2>&1
  [ $? = 124 ] && echo "liberty_check: error timed out after $seconds s" >> "$out/$corner.log"
  if ! grep -q '^liberty_check: done$' "$out/$corner.log"; then
    echo "liberty_check: $corner did not finish: see $out/$corner.log"
    grep -m 3 -e '^liberty_check: error' -e '^Error' "$out/$corner.log"
    failures=$((failures + 1))
    continue
  fi
  "$here/liberty_check.py" compare "$out/$corner.plan" "$out/$corner.log" --corner "$corner" \
    --tolerance-pct "${LIBERTY_TOLERANCE_PCT:-1}" --tolerance-ps "${LIBERTY_TOLERANCE_PS:-0.5}" \
    || failures=$((failures + 1))
done

if [ $failures -gt 0 ]; then
  echo "liberty_check: FAIL"
  exit 1
fi
echo "liberty_check: PASS"
