#!/bin/sh
# The base RTL against its hashes at the RTL freeze. With --write, the hash file is written anew.
set -eu
root=${FROZEN_ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
hashes=$root/rtl/frozen.sha256

fail() {
  echo "FAIL frozen_rtl: $*"
  exit 1
}

files=$(python3 "$(dirname "$0")/rtl_files.py" "$root") || fail "no base file list"
[ -n "$files" ] || fail "empty base file list"

if [ "${1:-}" = "--write" ]; then
  {
    echo "# base RTL at the freeze, written by scripts/check_frozen_rtl.sh --write"
    for file in $files; do
      (cd "$root" && sha256sum "${file#$root/}")
    done
  } > "$hashes"
  echo "wrote $hashes"
  exit 0
fi

[ -f "$hashes" ] || fail "no hash file $hashes"
listed=0
while read -r hash name; do
  case $hash in
    "#"*|"") continue ;;
  esac
  case $hash in
    *[!0-9a-f]*) fail "unparsed line: $hash $name" ;;
  esac
  [ ${#hash} -eq 64 ] || fail "unparsed line: $hash $name"
  [ -f "$root/$name" ] || fail "$name is missing"
  actual=$(sha256sum "$root/$name" | cut -d' ' -f1)
  [ "$actual" = "$hash" ] || fail "$name differs from the frozen RTL"
  listed=$((listed + 1))
done < "$hashes"
count=$(echo $files | wc -w)
[ "$listed" -eq "$count" ] || fail "$listed files hashed, $count in the base list"
for file in $files; do
  grep -q " ${file#$root/}\$" "$hashes" || fail "${file#$root/} is not in the hash file"
done
echo "PASS frozen_rtl: $listed files"
