#!/usr/bin/env bash
# ----------------------------------------------------------------------
# xcheck.sh  Four-state reset check of the RTL in Icarus
# ----------------------------------------------------------------------
#
# scripts/xcheck.sh [--root DIR] [--work DIR]

set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
work=""
while [ $# -gt 0 ]; do
    case "$1" in
        --root) root="$(cd "$2" && pwd)"; shift 2 ;;
        --work) work="$2"; shift 2 ;;
        *) echo "xcheck: unknown argument $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "XCHECK FAIL: $*"
    exit 1
}

if [ -z "$work" ]; then
    work="$(mktemp -d)"
    trap 'rm -rf "$work"' EXIT
fi
mkdir -p "$work"

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

cd "$root"
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}") \
    || fail "design.json cannot be read"
[ ${#rtl_files[@]} -gt 0 ] || fail "design.json lists no files"
macro_models=(tb/macros/*.sv)
[ -e "${macro_models[0]}" ] || fail "no macro models in tb/macros"

# The clock gate wrapper names a kit cell, so the kit's model is offered as a
# library file and is loaded only if the design uses it.
kit_seq="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$kit_seq" ] || fail "no ASAP7 sequential cell model at $kit_seq"

# ----------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------

iverilog -g2012 -s xcheck_tb -o "$work/xcheck.vvp" -l "$kit_seq" \
    "${rtl_files[@]}" "${macro_models[@]}" tests/xcheck_tb.sv > "$work/compile.log" 2>&1 \
    || { grep -v "sorry: constant selects" "$work/compile.log" | tail -n 20; fail "compile failed"; }

vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1 || true
grep -E "^(xcheck|XCHECK)" "$work/xcheck.log" || true

grep -q "^XCHECK PASS$" "$work/xcheck.log" || {
    grep -q "^XCHECK FAIL" "$work/xcheck.log" || { tail -n 20 "$work/xcheck.log"; fail "simulation ended without a verdict"; }
    exit 1
}
