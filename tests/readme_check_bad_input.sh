#!/bin/sh
# the README check must pass a good README and refuse each bad link, title, make target, path and
# length, and a makefile whose targets cannot be read, for the reason given
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/tests/runner.sh"
need_tools python3 make
cases=$root/tests/cases
# the interpreter itself, since a wrapper on PATH would not run in the case without make
python=$(python3 -c 'import sys; print(sys.executable)')
scratch_folder
status=0

# the repository's folders beside the case as README.md
layout() {
  rm -rf "$scratch/root"
  mkdir "$scratch/root"
  for entry in "$root"/* "$root"/.ci; do
    [ "${entry##*/}" = README.md ] || ln -s "$entry" "$scratch/root/"
  done
  cp "$1" "$scratch/root/README.md"
}

check() {
  name=$1
  shift
  run "$name" env -C "$scratch/root" "$@" "$python" "$root/scripts/check_readme.py" README.md
}

# a bad case must be refused for its own fault alone
expect_one() {
  expect "$@"
  if refused "$1" && [ "$(grep -c '^FAIL' "$scratch/$1.log")" != 1 ]; then
    echo "FAIL: $1: more than its own fault reported:"
    grep '^FAIL' "$scratch/$1.log"
    status=1
  fi
}

layout "$cases/readme_good.md"
check good
expect_pass good "^PASS check_readme: README.md: 4 links, 1 image, 3 titles, 7 make targets, 2 paths"

for fault in broken_link missing_image unknown_title unknown_target_span unknown_target_block missing_path; do
  layout "$cases/readme_$fault.md"
  check "$fault"
done
expect_one broken_link "^FAIL check_readme: README.md:3: link doc/specifications.rst does not exist"
expect_one missing_image "^FAIL check_readme: README.md:3: image runs/layout-narrow.png does not exist"
expect_one unknown_title "^FAIL check_readme: README.md:3: italic title .Release note. matches no title"
expect_one unknown_target_span "^FAIL check_readme: README.md:3: make target signof .* is not a target of Makefile"
expect_one unknown_target_block "^FAIL check_readme: README.md:5: make target chekcs .* is not a target of Makefile"
expect_one missing_path "^FAIL check_readme: README.md:3: path scripts/check_readme.sh does not exist"

{ cat "$cases/readme_good.md"; yes "" | head -n 150; } > "$scratch/long.md"
layout "$scratch/long.md"
check long
expect_one long "^FAIL check_readme: README.md has $(wc -l < "$scratch/long.md") lines, more than 150"

# The targets cannot be had from a makefile that fails to parse or without make, and the good
# case must then fail rather than pass on an empty target list.
layout "$cases/readme_good.md"
rm "$scratch/root/Makefile"
printf 'ifeq ($(VARIANT),compact)\nsignoff:\n' > "$scratch/root/Makefile"
check broken_makefile
expect_one broken_makefile "^FAIL check_readme: cannot read the targets of Makefile .*missing 'endif'"

layout "$cases/readme_good.md"
check no_make PATH="$scratch/none"
expect_one no_make "^FAIL check_readme: cannot read the targets of Makefile .*make is not on PATH"

exit $status
