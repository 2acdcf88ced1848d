#!/usr/bin/env bash
# ==========================================================================
# moved_pin.sh  Bad input of check_pins: one pin moved by two M4 tracks
# ==========================================================================
# Writes build/tests/moved_pin.lef, the committed abstract with the pin
# req_data[0] moved 0.192 um north. check_pins must fail on it.
set -euo pipefail
cd "$(dirname "$0")/../.."
mkdir -p build/tests
awk '
    /^  PIN req_data\[0\]$/ { inside = 1 }
    inside && $1 == "RECT" { $3 = sprintf("%.3f", $3 + 0.192); $5 = sprintf("%.3f", $5 + 0.192); moved = 1; inside = 0 }
    { print }
    END { if (!moved) exit 1 }
' views/abelia_fim.lef >build/tests/moved_pin.lef
