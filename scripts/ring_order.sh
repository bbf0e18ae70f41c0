#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ring_order.sh  Ring read outcome across a core reset, in Verilator
# ----------------------------------------------------------------------
#
# scripts/ring_order.sh [--root DIR] [--work DIR] [--verbose]

set -euo pipefail

here="$(cd "$(dirname "$0")/.." && pwd)"
root="$here"
work=""
plusargs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --root) root="$(cd "$2" && pwd)"; shift 2 ;;
        --work) work="$2"; shift 2 ;;
        --verbose) plusargs+=(+verbose); shift ;;
        *) echo "ring_order: unknown argument $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "RING_ORDER FAIL: $*"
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

# The RTL comes from --root, the testbench and macro models from this tree.
cd "$root"
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}") \
    || fail "design.json cannot be read"
[ ${#rtl_files[@]} -gt 0 ] || fail "design.json lists no files"
rtl_files=("${rtl_files[@]/#/$root/}")
macro_models=("$here"/tb/macros/*.sv)
[ -e "${macro_models[0]}" ] || fail "no macro models in tb/macros"

# The clock gate wrapper names a kit cell, so the kit's model is offered as a
# library file and is loaded only if the design uses it.
kit_seq="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$kit_seq" ] || fail "no ASAP7 sequential cell model at $kit_seq"
command -v verilator > /dev/null || fail "verilator not found"

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

# Icarus runs this design at about 0.1 us a second, too slow for the sweep.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
    --top-module ring_order_tb --Mdir "$work/obj" -o ring_order --build-jobs 4 -CFLAGS -O1 -v "$kit_seq" \
    "${rtl_files[@]}" "${macro_models[@]}" "$here/tests/ring_order_tb.sv" > "$work/build.log" 2>&1 \
    || { tail -n 20 "$work/build.log"; fail "build failed"; }

"$work/obj/ring_order" "${plusargs[@]}" > "$work/ring_order.log" 2>&1 || true
grep -E "^(ring_order|RING_ORDER)" "$work/ring_order.log" || true

grep -q "^RING_ORDER PASS$" "$work/ring_order.log" || {
    grep -q "^RING_ORDER FAIL" "$work/ring_order.log" || { tail -n 20 "$work/ring_order.log"; fail "simulation ended without a verdict"; }
    exit 1
}
