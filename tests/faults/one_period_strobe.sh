#!/usr/bin/env bash
# Deliberate test bug: the scan bench's tester strobes the outputs one clk period after
# the capture edge, which the capture constraints' two-period path does not allow.
set -euo pipefail

bench=tests/scan/scan_shift_tb.sv
grep -q 'strobe_ns = 2.0 \* CAPTURE_PERIOD_NS;' "$bench"
sed -i 's/strobe_ns = 2.0 \* CAPTURE_PERIOD_NS;/strobe_ns = CAPTURE_PERIOD_NS;/' "$bench"
