#!/usr/bin/env bash
# Proves that the read scheduler's outputs do not depend on the window snapshot being held; exits 0 only on a
# complete proof. FORMAL_PATCH names a patch (paths a/rtl/...) that is applied to copies in build/formal first.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/formal
name=window_hold
mkdir -p "$out"

fail() {
    echo "FORMAL FAIL $name: $*"
    exit 1
}

# TOOLS AND INPUTS
for tool in sby yosys yosys-smtbmc yices-smt2 patch; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    [ -s "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$file" ] || fail "missing kit model $file"
done

# RTL, OR A PATCHED COPY
export FORMAL_RTL=rtl
work=$out/$name
if [ -n "${FORMAL_PATCH:-}" ]; then
    [ -s "$FORMAL_PATCH" ] || fail "missing patch $FORMAL_PATCH"
    patched=$out/patched.$(basename "$FORMAL_PATCH" .patch)
    rm -rf "$patched"
    mkdir -p "$patched/rtl"
    for file in rtl/*.v; do
        ln -s "$PWD/$file" "$patched/$file"
    done

    # The patched files become copies first, so that patch never writes through a link into rtl/.
    targets=$(sed -n 's#^+++ b/\(rtl/[^[:space:]]*\).*#\1#p' "$FORMAL_PATCH")
    [ -n "$targets" ] || fail "patch $FORMAL_PATCH names no file under rtl/"
    for file in $targets; do
        cp --remove-destination "$file" "$patched/$file"
    done
    patch -s -p1 -d "$patched" < "$FORMAL_PATCH" || fail "patch $FORMAL_PATCH does not apply"
    export FORMAL_RTL=$patched/rtl
    work=$out/$name.$(basename "$FORMAL_PATCH" .patch)
    echo "patched: $targets"
fi

# PROOF
start=$SECONDS
status=0
timeout 900 sby --link -f -j 2 -d "$work" tests/formal/$name.sby > "$work.log" 2>&1 || status=$?
seconds=$((SECONDS - start))
grep -E "summary:|DONE" "$work.log" | sed 's/^SBY *[0-9:]* \[[^]]*\] //'
echo "sby exit $status after $seconds s, log $work.log"

[ "$status" -eq 0 ] || fail "sby exit $status"
grep -q "DONE (PASS, rc=0)" "$work.log" || fail "no PASS in $work.log"
grep -q "summary: successful proof by k-induction" "$work.log" || fail "no complete induction in $work.log"
echo "FORMAL PASS $name"
