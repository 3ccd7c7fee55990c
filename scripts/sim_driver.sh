fail() {
  echo "FAIL $tag ${work:-}: $*"
  exit 1
}

# ARGUMENTS
[ $# -ge 2 ] || fail "usage: $0 $usage"
work=$1
shift
defines=
while [ $# -gt 0 ] && [ "$1" = -D ]; do
  [ $# -ge 2 ] || fail "-D without a name"
  defines="$defines $2"
  shift 2
done
[ $# -gt 0 ] || fail "no sources"
[ -n "${SIMULATE:-}" ] || fail "SIMULATE names no simulator command"

# FILE LIST
rm -rf "$work"
mkdir -p "$work"
list=$work/files.f
: > "$list"
for name in $defines; do
  echo "+define+$name" >> "$list"
done
for source in "$@" "$testbench"; do
  [ -r "$source" ] || fail "missing input $source"
  echo "$source" >> "$list"
done

# run_simulation TOP PLUSARG..
# Passes only with exit 0, a PASS line, no FAIL line, and no line that the
# testbench did not print itself.
run_simulation() {
  log=$work/sim.log
  limit=${SIM_TIMEOUT:-600}
  timeout "$limit" $SIMULATE "$list" "$@" > "$log" 2>&1
  code=$?
  grep "^$tag: " "$log" | grep -v -e "^$tag: .*: flushed$" -e "^$tag: .* known$" -e "^$tag: PASS" -e "^$tag: FAIL"
  if [ $code -eq 124 ]; then
    fail "no result within $limit s, see $log"
  fi
  verdict=$(grep "^$tag: FAIL" "$log" | head -n 1 | sed "s/^$tag: FAIL //")
  if [ -n "$verdict" ]; then
    fail "$verdict, see $log"
  fi
  others=$(grep -c -v "^$tag: " "$log")
  if [ "$others" -gt 0 ]; then
    grep -v "^$tag: " "$log" | head -n 5
    fail "$others lines not from the testbench, see $log"
  fi
  if [ $code -ne 0 ]; then
    fail "simulator exit $code, see $log"
  fi
  if [ "$(grep -c "^$tag: PASS" "$log")" -ne 1 ]; then
    fail "no verdict, see $log"
  fi
  echo "PASS $tag $work: $(grep "^$tag: PASS" "$log" | sed "s/^$tag: PASS //")"
}
