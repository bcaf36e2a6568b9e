#!/bin/sh
# Runs every proof of tests/formal in a work folder, build/formal unless one is given
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/formal}

mkdir -p "$work/rtl"
# FORMAL_RTL names another copy of the RTL, such as the patched one of release 1.1
rtl=${FORMAL_RTL:-$root/rtl}
cp "$rtl"/*.sv "$work/rtl/"
cp "$here"/*.sv "$here"/*.sby "$work/"

# read_slang cannot parse the concurrent assertions in fft_engine, which no proof here depends on.
# Each one is cut from its label to the semicolon that ends it, over as many lines as it takes.
awk '/: assert property/ { cut = 1 } cut { if (/;/) cut = 0; next } { print }' "$rtl/fft_engine.sv" > "$work/rtl/fft_engine.sv"
if grep -q "assert property" "$work/rtl/fft_engine.sv"; then
  echo "run.sh: an assertion of fft_engine was left in the copy"
  exit 1
fi

cd "$work"
status=0
for proof in filter_operand filter_hold filter_gate history_write load_in_reset hold_registers start_rules ingress_pairs guard_timing guard_and_count rsrp_sum rsrp_timing wb_read_register threshold_slot; do
  sby -j 2 -f "$proof.sby" || status=1
done
exit $status
