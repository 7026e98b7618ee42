#!/usr/bin/env bash
# Run-time memory views for the flow, without the withdrawn shape
#
# usage: macro_list.sh PLATFORM_DIR OUT_DIR "MACRO ..." [FILE_OR_LIST.f ...]
set -euo pipefail

withdrawn=fakeram_256x128
platform=$1
out=$2
wanted=$3
shift 3

mkdir -p "$out"
rm -f "$out"/*.lef "$out"/*.lib "$out"/*.gds "$out"/macros.mk "$out"/release.txt

# Memory shapes of the release
for lef in "$platform"/lef/fakeram*.lef "$platform"/lef/fakeregfile*.lef; do
  name=$(basename "$lef" .lef)
  if [ "$name" != "$withdrawn" ]; then
    echo "$name"
  fi
done | sort > "$out/release.txt"

# Views of the shapes the design uses
lefs=()
libs=()
gds=()
for name in $wanted; do
  if ! grep -qx "$name" "$out/release.txt"; then
    echo "macro_list: $name is not in the memory release" >&2
    exit 1
  fi
  cp "$platform/lef/$name.lef" "$out/"
  cp "$platform/lib/NLDM/$name.lib" "$out/"
  lefs+=("$out/$name.lef")
  libs+=("$out/$name.lib")
  if [ -f "$platform/gds/$name.gds" ]; then
    cp "$platform/gds/$name.gds" "$out/"
    gds+=("$out/$name.gds")
  fi
done

# Every file the build reads, with the sources named by file lists
files=()
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "macro_list: $file does not exist" >&2
    exit 1
  fi
  files+=("$file")
  case "$file" in
    *.f)
      base=$(dirname "$file")
      while read -r line; do
        line=${line%%//*}
        line=${line%%#*}
        line=$(echo "$line" | tr -d '[:space:]')
        case "$line" in
          ''|+*|-*) continue ;;
        esac
        if [ -f "$line" ]; then
          files+=("$line")
        elif [ -f "$base/$line" ]; then
          files+=("$base/$line")
        else
          echo "macro_list: $line of $file does not exist" >&2
          exit 1
        fi
      done < "$file"
      ;;
  esac
done

stale=$(grep -l -e "$withdrawn" "${files[@]}" "${lefs[@]}" "${libs[@]}" 2>/dev/null || true)
if [ -n "$stale" ]; then
  echo "macro_list: these files still name the withdrawn $withdrawn:" >&2
  echo "$stale" >&2
  exit 1
fi

{
  echo "MACRO_LEFS = ${lefs[*]}"
  echo "MACRO_LIBS = ${libs[*]}"
  echo "MACRO_GDS = ${gds[*]}"
} > "$out/macros.mk"
echo "macro_list: ${wanted} from $(wc -l < "$out/release.txt") shapes of the release, ${#files[@]} files checked"
