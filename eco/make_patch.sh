#!/usr/bin/env bash
# Write an ECO's patch from an edited copy of the sources:
# eco/make_patch.sh NAME EDITED_DIR (with rtl, tb, constraints and designs)
set -euo pipefail

name=$1
edited=$2
out=eco/$name/design.patch
header=eco/$name/header.txt
test -f "$header" || { echo "eco: no header $header" >&2; exit 1; }

{
  cat "$header"
  for dir in rtl tb constraints designs; do
    (cd "$edited" && find "$dir" -type f | sort) | while read -r file; do
      if ! cmp -s "$file" "$edited/$file"; then
        diff -uN --label "a/$file" --label "b/$file" "$file" "$edited/$file" || true
      fi
    done
  done
} > "$out"
echo "wrote $out"
