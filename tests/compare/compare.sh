#!/usr/bin/env bash
# Build the quad of commit $1 under renamed modules, then simulate it against the present RTL
# usage: tests/compare/compare.sh COMMIT OUTDIR CYCLES FILE_LIST "SIMULATOR COMMAND"
set -euo pipefail
cd "$(dirname "$0")/../.."

commit=$1
out=$2
cycles=$3
list=$4
simulator=$5

mkdir -p "$out/previous"
rm -f "$out/previous"/*.sv "$out/compare.log"

# Previous RTL: every module of the quad's list gets the suffix _previous
files=$(git show "$commit:rtl/quad.f" | sed -e 's:[/][/].*$::' -e '/^\s*$/d')
modules=$(for file in $files; do git show "$commit:$file"; done | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p')
[ -n "$modules" ] || { echo "COMPARE FAIL no modules found at $commit"; exit 1; }
rename=$(for module in $modules; do printf -- '-e s/\\<%s\\>/%s_previous/g ' "$module" "$module"; done)
previous=()
for file in $files; do
  # shellcheck disable=SC2086
  git show "$commit:$file" | sed $rename > "$out/previous/$(basename "$file")"
  previous+=("$out/previous/$(basename "$file")")
done

# Clock gate cell without timing checks, as the benches use it
cat > "$out/icg_cell.v" <<'CELL'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
CELL

present=$(sed -e 's:[/][/].*$::' -e '/^\s*$/d' "$list")
# shellcheck disable=SC2086
command=($simulator models/fakeram_256x64.v models/fakeregfile_128x64.v "$out/icg_cell.v" \
  $present "${previous[@]}" tests/compare/quad_compare_tb.sv "+cycles=$cycles")
echo "${command[*]}" > "$out/compare.cmd"
status=0
timeout 3600 "${command[@]}" > "$out/compare.log" 2>&1 || status=$?

grep -e '^DIFFERENCE' -e '^COMPARE' -e '^SEEN' "$out/compare.log" | head -30
if [ "$status" != 0 ]; then
  echo "COMPARE FAIL the simulator exited with $status, see $out/compare.log"
  exit 1
fi
if ! grep -q "^COMPARE PASS $cycles cycles compared" "$out/compare.log" || grep -q -e '^DIFFERENCE' -e '^COMPARE FAIL' "$out/compare.log"; then
  echo "COMPARE FAIL see $out/compare.log"
  exit 1
fi
