#!/usr/bin/env bash
# Four-state reset check of umnak_lane, first on the planted fault and then on rtl/
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../../.." && pwd)"

exec make -C "$root" --no-print-directory check-lane-reset
