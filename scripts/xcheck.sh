#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# xcheck.sh
# Four-state reset simulation of dsk_top with Icarus
# ------------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/designs/dsk_top.json}
out=${XCHECK_OUT:-$root/build/model/xcheck}

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# Inputs
command -v iverilog >/dev/null || fail "iverilog not found"
command -v jq >/dev/null || fail "jq not found"
[ -f "$design" ] || fail "$design does not exist"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench=$root/tests/cases/xcheck_tb.sv

files=()
while read -r file; do
  case $file in
    /*) ;;
    *)  file=$root/$file ;;
  esac
  files+=("$file")
done < <(jq -r '.files[]' "$design")
[ ${#files[@]} -gt 0 ] || fail "no files listed in $design"

pdk_files=(
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$cells/sg13g2_udp.v"
)
for file in "${files[@]}" "${pdk_files[@]}" "$cells/sg13g2_stdcell.v" "$bench"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$out" || fail "cannot create $out"

# Icarus stops on the specify blocks of the full cell library, so only the
# clock gate module is taken from it, into the build folder.
{
  echo '`timescale 1ns/10ps'
  awk '/^module sg13g2_slgcp_1 /{found=1} found{print} found && /^endmodule/{exit}' \
    "$cells/sg13g2_stdcell.v"
} > "$out/sg13g2_slgcp_1.v"
grep -q '^endmodule' "$out/sg13g2_slgcp_1.v" || fail "sg13g2_slgcp_1 not found in the cell library"

# Compile
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
  "${files[@]}" "${pdk_files[@]}" "$out/sg13g2_slgcp_1.v" "$bench" \
  > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -n 20 "$out/compile.log"
  fail "compile error (see $out/compile.log)"
fi

# Simulate
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
status=$?
grep '^xcheck:' "$out/sim.log" | head -n 5
[ $status -eq 0 ] || fail "simulation ended with status $status (see $out/sim.log)"

result=$(grep -E '^XCHECK (PASS|FAIL)' "$out/sim.log" | tail -n 1)
[ -n "$result" ] || fail "no result line in $out/sim.log"
echo "$result"
case $result in
  "XCHECK PASS"*) exit 0 ;;
  *)              exit 1 ;;
esac
