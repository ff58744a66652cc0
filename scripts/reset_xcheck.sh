#!/bin/sh
# usage: scripts/reset_xcheck.sh [file.v ...], each file standing in for the design file of its name
set -u

work=${RESET_XCHECK_WORK:-build/own_checks/reset_xcheck}
mkdir -p "$work/rtl" "$work/muxes"
rm -f "$work"/*.vvp "$work"/*.log "$work"/rtl/* "$work"/muxes/*

fail() {
  echo "reset xcheck: FAIL, $1"
  exit 1
}

files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') ||
  fail "design.json has no file list"
sources=""
for file in $files; do
  [ -f "$file" ] || fail "missing $file"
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
files=$(echo $files)
models="tb/models/fakeram_256x128.v tb/models/fakeram7_2048x39.v tb/models/ICGx1_ASAP7_75t_L.v"

# registers with a reset in the RTL of design.json, the list that a replaced file must still meet
yosys -q -l "$work/registers.log" -p "read_verilog -lib $models; read_verilog -sv $files;
  hierarchy -top doppler_engine; proc; opt_dff; write_json $work/registers.json" >/dev/null 2>&1 ||
  fail "Yosys could not read the RTL for the register list"
python3 scripts/reset_registers.py "$work/registers.json" "$work/rtl/reset_registers.vh" ||
  fail "no register list"
python3 scripts/reset_registers.py --escaped "$work/registers.json" "$work/muxes/reset_registers.vh" >/dev/null ||
  fail "no register list"

# the same design with every if and case turned into multiplexers, so an unknown
# condition makes the result unknown instead of taking the else branch
yosys -q -l "$work/muxes.log" -p "read_verilog -lib $models; read_verilog -sv $sources;
  hierarchy -top doppler_engine; proc; memory -nomap; memory_map; pmuxtree; opt_clean;
  write_verilog -noattr $work/muxes/design.v" >/dev/null 2>&1 ||
  fail "Yosys could not write the multiplexer form"

simulate() {
  form=$1
  shift
  iverilog -g2005 -I "$work/$form" -o "$work/$form.vvp" -s reset_xcheck_tb "$@" $models tb/reset_xcheck_tb.v \
    >"$work/${form}_compile.log" 2>&1 || {
    cat "$work/${form}_compile.log"
    fail "the $form form does not compile under Icarus"
  }
  vvp -n "$work/$form.vvp" +form=$form >"$work/$form.log" 2>&1
  status=$?
  cat "$work/$form.log"
  [ $status -eq 0 ] || fail "the $form simulation ended with status $status"
  grep -q "^form $form: \(PASS\|FAIL\)" "$work/$form.log" || fail "the $form simulation gave no verdict"
}

simulate rtl $sources
simulate muxes "$work/muxes/design.v"

unknown=0
for form in rtl muxes; do
  line=$(grep "^form $form: FAIL" "$work/$form.log")
  if [ -n "$line" ]; then
    count=$(echo "$line" | sed -n 's/.*FAIL, \([0-9]*\) unknown output samples and \([0-9]*\) unknown register.*/\1 \2/p')
    [ -n "$count" ] || fail "unreadable verdict: $line"
    unknown=$((unknown + ${count% *} + ${count#* }))
  fi
done
if [ $unknown -eq 0 ]; then
  echo "reset xcheck: PASS, no control output, reset register or clock-gate enable unknown after 100 ns of reset, in the RTL and in its multiplexer form"
  exit 0
fi
echo "reset xcheck: FAIL, $unknown unknown samples in the RTL and its multiplexer form"
exit 1
