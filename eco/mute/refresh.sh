#!/bin/bash
# Rewrite the ECO's patches from an edited copy of rtl/, model/ and tb/
#
# Usage: eco/mute/refresh.sh EDITED_DIR
#
# EDITED_DIR holds rtl/, model/ and tb/ as the ECO wants them. Each patch is
# the difference of one of those folders from the project's own, so after a
# change on main the copy is brought up to date (patch --merge, then the
# conflicts resolved by hand) and this script writes the three patches again.
set -euo pipefail

edited=${1:?usage: eco/mute/refresh.sh EDITED_DIR}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for tree in rtl model tb; do
  rm -rf "$work/a" "$work/b"
  mkdir -p "$work/a" "$work/b"
  cp -r "$tree" "$work/a/"
  cp -r "$edited/$tree" "$work/b/"

  # Timestamps are dropped from the file headers, so an unchanged patch stays
  # byte for byte the same.
  (cd "$work" && diff -ruN -x __pycache__ -x '*.pyc' "a/$tree" "b/$tree" || test $? -eq 1) \
    | sed -E -e 's/^(---|\+\+\+) ([^\t]*)\t.*$/\1 \2/' -e 's/^diff -ruN .* (a\/[^ ]+ b\/[^ ]+)$/diff -ru \1/' \
    > "$work/$tree.patch"

  if [ -s "$work/$tree.patch" ]; then
    cp "$work/$tree.patch" "eco/mute/$tree.patch"
    echo "eco/mute/$tree.patch: $(grep -c '^@@' "$work/$tree.patch") hunks"
  else
    rm -f "eco/mute/$tree.patch"
    echo "eco/mute/$tree.patch: no change"
  fi
done
