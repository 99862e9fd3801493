#!/usr/bin/env bash
# Deliberate test bug: the scan bench's tester gives the first shift edge after a capture
# 20 ns after it, so scan_en rises 2.488 ns before that edge, inside the 10 ns that the
# shift constraints leave the scan enable tree.
set -euo pipefail

bench=tests/scan/scan_shift_tb.sv
grep -q 'next_edge_ns = SHIFT_PERIOD_NS;' "$bench"
sed -i 's/next_edge_ns = SHIFT_PERIOD_NS;/next_edge_ns = NEXT_EDGE_MIN_NS;/' "$bench"
