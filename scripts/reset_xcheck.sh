#!/bin/sh
# usage: scripts/reset_xcheck.sh [file.v ...], each file standing in for the design file of its name
set -u

work=${RESET_XCHECK_WORK:-build/own_checks/reset_xcheck}
mkdir -p "$work"
log=$work/sim.log
rm -f "$work/sim.vvp" "$log"

fail() {
  echo "reset xcheck: FAIL, $1"
  exit 1
}

files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') ||
  fail "design.json has no file list"
sources=""
for file in $files; do
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      file=$replacement
    fi
  done
  [ -f "$file" ] || fail "missing $file"
  sources="$sources $file"
done
for replacement in "$@"; do
  case " $sources " in
    *" $replacement "*) ;;
    *) fail "$replacement replaces no design file" ;;
  esac
done

iverilog -g2005 -o "$work/sim.vvp" -s reset_xcheck_tb $sources tb/models/*.v tb/reset_xcheck_tb.v \
  >"$work/compile.log" 2>&1 || {
  cat "$work/compile.log"
  fail "the RTL does not compile under Icarus"
}

vvp -n "$work/sim.vvp" >"$log" 2>&1
status=$?
cat "$log"
[ $status -eq 0 ] || fail "the simulation ended with status $status"
verdict=$(grep '^reset xcheck: ' "$log" | tail -n 1)
case $verdict in
  "reset xcheck: PASS"*) exit 0 ;;
  "reset xcheck: FAIL"*) exit 1 ;;
  *) fail "the simulation gave no verdict" ;;
esac
