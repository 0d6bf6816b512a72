# helpers sourced by the runners in tests

fail() {
  echo "FAIL${check_name:+ $check_name}: $*"
  exit 1
}

need_tools() {
  for tool in "$@"; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
  done
}

# bad input runs
scratch_folder() {
  scratch=$(mktemp -d)
  trap 'rm -rf "$scratch"' EXIT
}

run() {
  name=$1
  shift
  "$@" > "$scratch/$name.log" 2>&1
  echo $? > "$scratch/$name.status"
}

# A runner that also counts the timer's warnings as a refusal defines this again after sourcing
# the helpers.
refused() {
  [ "$(cat "$scratch/$1.status")" != 0 ]
}

# the first line matching the first pattern is shown, cut to shown_width where a runner sets it
expect() {
  name=$1
  shift
  if ! refused "$name"; then
    echo "FAIL: $name passed"
    status=1
    return
  fi
  for pattern in "$@"; do
    if ! grep -q -- "$pattern" "$scratch/$name.log"; then
      echo "FAIL: $name: no line matches '$pattern'; the log ends with:"
      tail -n 5 "$scratch/$name.log"
      status=1
      return
    fi
  done
  echo "ok: $name: $(grep -m 1 -- "$1" "$scratch/$name.log" | cut -c "1-${shown_width:-}")"
}

# A good input must pass, with a line matching the pattern if one is given. The line shown is the
# first match of the third argument or of the pattern, else the last line of the log.
expect_pass() {
  name=$1
  pattern=${2:-}
  if refused "$name" || { [ -n "$pattern" ] && ! grep -q -- "$pattern" "$scratch/$name.log"; }; then
    echo "FAIL: $name did not pass${good_input:+ on $good_input}; the log ends with:"
    tail -n 5 "$scratch/$name.log"
    status=1
    return
  fi
  if [ -n "$pattern" ]; then
    echo "ok: $name: $(grep -m 1 -- "${3:-$pattern}" "$scratch/$name.log")"
  else
    echo "ok: $name: $(tail -n 1 "$scratch/$name.log")"
  fi
}

# A good input must pass with a line matching each pattern, and every matched line is shown. Each
# miss is listed with the line that begins with the pattern's first word.
expect_lines() {
  name=$1
  shift
  if refused "$name"; then
    echo "FAIL: $name did not pass${good_input:+ on $good_input}; the log ends with:"
    tail -n 5 "$scratch/$name.log"
    status=1
    return
  fi
  missed=0
  for pattern in "$@"; do
    if ! grep -q -- "$pattern" "$scratch/$name.log"; then
      nearest=$(grep -m 1 -- "${pattern%%[ :]*}" "$scratch/$name.log")
      echo "FAIL: $name: no line matches '$pattern', the log has: $nearest"
      missed=1
    fi
  done
  if [ $missed = 1 ]; then
    status=1
    return
  fi
  for pattern in "$@"; do
    echo "ok: $name: $(grep -m 1 -- "$pattern" "$scratch/$name.log" | cut -c "1-${shown_width:-}")"
  done
}

# bench runs
work_folder() {
  work=$1
  if [ -z "$work" ]; then
    work=$(mktemp -d)
    trap 'rm -rf "$work"' EXIT
  fi
  rm -rf "$work/obj"
  mkdir -p "$work"
}

build_bench() {
  verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$work/obj" -o bench "$@" > "$work/build.log" 2>&1 && return
  grep '%Error' "$work/build.log" | head -n 10
  return 1
}

bench_error() {
  grep -m 1 '%Error\|BENCH FAIL' "$1"
}
