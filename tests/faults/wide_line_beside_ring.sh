#!/usr/bin/env bash
# Deliberate test bug: a wide TopMetal2 line 2.0 um beside the core supply ring in the
# final GDS (tests/faults/wide_line_beside_ring.py).
set -euo pipefail

"${PYTHON_EXE:-python3}" tests/faults/wide_line_beside_ring.py "${WIDE_GDS:-build/tympanum/6_final.gds}" tympanum
