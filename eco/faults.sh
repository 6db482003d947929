#!/usr/bin/env bash
# Fault runs of the IRQ_MASK ECO: every patch in eco/faults/ must fail a bench run
set -uo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 WORK_DIR [FAULT_PATCH ...]" >&2
  exit 2
fi
mkdir -p "$1" || exit 1
work=$(cd "$1" && pwd)
shift
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -gt 0 ]; then
  faults=("$@")
else
  faults=("$root"/eco/faults/*.patch)
fi
tests=(irq_mask registers)

apply_patch() {
  local dir=$1 file=$2
  if [ ! -f "$file" ]; then
    echo "faults: $file not found"
    return 1
  fi
  if ! (cd "$dir" && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch) < "$file" >> "$dir/patch.log" 2>&1; then
    echo "faults: $file does not apply, see $dir/patch.log"
    return 1
  fi
}

# A copy of the release with both ECO patches and, if given, one fault on top
prepare() {
  local dir=$1 fault=${2:-}
  rm -rf "$dir"
  mkdir -p "$dir" || return 1
  cp -R "$root/rtl" "$root/tb" "$root/design.json" "$dir/" || return 1
  ln -s "$root/tests" "$dir/tests"
  apply_patch "$dir" "$root/eco/irq_mask_rtl.patch" || return 1
  apply_patch "$dir" "$root/eco/irq_mask_tb.patch" || return 1
  if [ -n "$fault" ]; then
    if [ ! -f "$fault" ]; then
      echo "faults: $fault not found"
      return 1
    fi
    if ! head -n 1 "$fault" | grep -q '^deliberate test bug: '; then
      echo "faults: $fault does not open with a 'deliberate test bug:' line"
      return 1
    fi
    apply_patch "$dir" "$fault" || return 1
  fi
}

build() {
  local dir=$1 rtl
  rtl=$(cd "$dir" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || return 1
  if ! (cd "$dir" && verilator --binary --timing --assert -Wno-fatal -j 2 -Mdir obj \
          --top-module nsol_tile_tb -o nsol_tile_tb $rtl tb/models/*.v tb/cells/ICGx1_ASAP7_75t_R.v \
          tb/nsol_tile_tb.sv) > "$dir/build.log" 2>&1; then
    echo "faults: the bench does not build in $dir, see $dir/build.log"
    return 1
  fi
}

# Prints the verdict of one run: pass, or the reason that it failed.
run_test() {
  local dir=$1 test=$2 log=$1/$2.log status=0 line
  (cd "$dir" && timeout 120 obj/nsol_tile_tb +test="$test" +period_ns=1.176) > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" &&
     ! grep -q -E 'Assertion failed|BENCH FAIL|^ERROR|%Error' "$log"; then
    echo pass
    return
  fi
  if [ $status -eq 124 ]; then
    echo "fails (time-out)"
    return
  fi
  line=$(grep -m 1 -E 'Assertion failed|^ERROR|%Error|BENCH FAIL' "$log" || true)
  echo "fails (exit $status) ${line:-without a BENCH line}"
}

# unfaulted copy
echo "faults: unfaulted copy in $work/clean"
prepare "$work/clean" || exit 1
build "$work/clean" || exit 1
clean_failed=0
for test in "${tests[@]}"; do
  verdict=$(run_test "$work/clean" "$test")
  echo "faults: unfaulted $test: $verdict"
  [ "$verdict" = pass ] || clean_failed=1
done
if [ $clean_failed -ne 0 ]; then
  echo "faults: FAIL, the unfaulted copy does not pass"
  exit 1
fi

caught=0
survived=0
broken=0
for fault in "${faults[@]}"; do
  name=$(basename "$fault" .patch)
  dir=$work/$name
  if ! prepare "$dir" "$fault" || ! build "$dir"; then
    echo "faults: $name: not judged"
    broken=$((broken + 1))
    continue
  fi
  echo "faults: $name: $(head -n 1 "$fault")"
  hits=0
  for test in "${tests[@]}"; do
    verdict=$(run_test "$dir" "$test")
    echo "faults:   $test $verdict"
    [ "$verdict" = pass ] || hits=$((hits + 1))
  done
  if [ $hits -gt 0 ]; then
    echo "faults: $name: caught"
    caught=$((caught + 1))
  else
    echo "faults: $name: SURVIVED"
    survived=$((survived + 1))
  fi
done

echo "faults: ${#faults[@]} faults, $caught caught, $survived survived, $broken not judged"
[ $survived -eq 0 ] && [ $broken -eq 0 ] && [ $caught -gt 0 ]
