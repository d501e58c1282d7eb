#!/usr/bin/env bash
# =============================================================================
# run.sh   Directed runs of the partition's buffer credit assertion
# =============================================================================
# Usage: tests/cases/refine_credit/run.sh OUT_DIR   (from the repository root)
#
# Passes when the legal run ends cleanly, the overwrite run stops on the
# buffer assertion after the real reset, never on the false reset before it,
# and the short_reset run stops on the reset length assertion.
set -u

out="${1:?usage: run.sh OUT_DIR}"
here="$(dirname "$0")"
mkdir -p "$out"

kit_cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
sources=(rtl/fme_pkg.sv rtl/common/*.sv rtl/refine/*.sv scripts/checks/mem_log_stub_pkg.sv
         sim/macros/fakeregfile_128x64.sv "$kit_cells" "$here/refine_credit_tb.sv")

# Random start, as in gate-level simulation
if ! verilator --binary --timing --assert -j 2 -Wno-fatal --x-assign unique --x-initial unique \
       --top-module refine_credit_tb -Mdir "$out/obj" -o refine_credit_tb "${sources[@]}" \
       >"$out/build.log" 2>&1; then
  echo "FAIL build, see $out/build.log"
  exit 2
fi

status=0
for seed in 1 2 3; do
  "$out/obj/refine_credit_tb" +verilator+rand+reset+2 +verilator+seed+$seed +test=legal \
    >"$out/legal.$seed.log" 2>&1
  code=$?
  if [ "$code" -eq 0 ] && grep -q "^DONE legal" "$out/legal.$seed.log"; then
    echo "pass legal seed $seed: no assertion"
  else
    echo "FAIL legal seed $seed: exit $code, see $out/legal.$seed.log"
    status=1
  fi

  "$out/obj/refine_credit_tb" +verilator+rand+reset+2 +verilator+seed+$seed +test=overwrite \
    >"$out/overwrite.$seed.log" 2>&1
  code=$?
  if [ "$code" -ne 0 ] && grep -q "^before reset: no assertion" "$out/overwrite.$seed.log" \
     && grep -q "^writing into buffer 0" "$out/overwrite.$seed.log" \
     && grep -q "Assertion failed.*write beat into buffer 0, which holds a job" "$out/overwrite.$seed.log"; then
    echo "pass overwrite seed $seed: $(grep -m1 'Assertion failed' "$out/overwrite.$seed.log")"
  else
    echo "FAIL overwrite seed $seed: exit $code, see $out/overwrite.$seed.log"
    status=1
  fi

  "$out/obj/refine_credit_tb" +verilator+rand+reset+2 +verilator+seed+$seed +test=short_reset \
    >"$out/short_reset.$seed.log" 2>&1
  code=$?
  if [ "$code" -ne 0 ] && grep -q "^resetting for three edges" "$out/short_reset.$seed.log" \
     && grep -q "Assertion failed.*partition reset of 3 edges" "$out/short_reset.$seed.log"; then
    echo "pass short_reset seed $seed: $(grep -m1 'Assertion failed' "$out/short_reset.$seed.log")"
  else
    echo "FAIL short_reset seed $seed: exit $code, see $out/short_reset.$seed.log"
    status=1
  fi
done
exit $status
