#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
rtl_dir=$root/rtl
build_dir=$root/build/xprop
time_limit=600

usage() {
    echo "usage: $0 [--rtl DIR] [--build DIR]" >&2
    exit 2
}

fail() {
    echo "XPROP FAIL: $*"
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --rtl) [ $# -ge 2 ] || usage; rtl_dir=$2; shift 2 ;;
        --build) [ $# -ge 2 ] || usage; build_dir=$2; shift 2 ;;
        *) usage ;;
    esac
done

for tool in iverilog vvp timeout; do
    command -v $tool >/dev/null || fail "$tool is not on PATH"
done

# sources
shopt -s nullglob
rtl_files=("$rtl_dir"/*.sv)
macro_files=("$root"/tb/macros/*.sv)
bench=$root/tb/xprop_tb.sv
cell=$root/tb/cells/ICGx1_ASAP7_75t_L.sv
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL in $rtl_dir"
[ ${#macro_files[@]} -eq 3 ] || fail "expected three SRAM models in tb/macros, found ${#macro_files[@]}"
[ -f "$bench" ] || fail "$bench is missing"
[ -f "$cell" ] || fail "$cell is missing"

mkdir -p "$build_dir" || fail "cannot create $build_dir"
rm -f "$build_dir/xprop.vvp" "$build_dir/compile.log" "$build_dir/sim.log"

# compile
if ! iverilog -g2012 -s xprop_tb -o "$build_dir/xprop.vvp" \
        "$bench" "${rtl_files[@]}" "${macro_files[@]}" "$cell" >"$build_dir/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$build_dir/compile.log" | head -20
    fail "iverilog failed, see $build_dir/compile.log"
fi

# Icarus widens the sensitivity of processes with constant part-selects and
# says so, which changes no result; any other message stops the check.
if grep -v "sorry: constant selects in always_\* processes" "$build_dir/compile.log" | grep -q .; then
    grep -v "sorry: constant selects" "$build_dir/compile.log" | head -20
    fail "iverilog gave unexpected messages, see $build_dir/compile.log"
fi

# simulate
timeout $time_limit vvp -n "$build_dir/xprop.vvp" >"$build_dir/sim.log" 2>&1
status=$?
grep "^XPROP" "$build_dir/sim.log"
if [ $status -eq 124 ]; then
    fail "the simulation ran past $time_limit s"
fi
if [ $status -ne 0 ]; then
    fail "vvp exited with $status, see $build_dir/sim.log"
fi
grep -q "^XPROP PASS" "$build_dir/sim.log" || fail "no result line in $build_dir/sim.log"
if grep -q "^XPROP FAIL\|^XPROP unknown\|^ERROR\|^FATAL" "$build_dir/sim.log"; then
    fail "the simulation reported unknowns or errors, see $build_dir/sim.log"
fi
exit 0
