#!/usr/bin/env bash
# Copy the frozen sources and apply an ECO's patch: eco/apply.sh NAME TREE
# TREE is relative to the project's root, since the design file written
# into it names its sources by that path. Files whose content is unchanged
# keep their dates.
set -euo pipefail

name=$1
tree=$2
patch_file=eco/$name/design.patch
test -f "$patch_file" || { echo "eco: no patch $patch_file" >&2; exit 1; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp -r rtl tb constraints designs "$work"/
patch -p1 -s -d "$work" --batch --forward --no-backup-if-mismatch < "$patch_file"
if find "$work" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "eco: $patch_file does not apply cleanly" >&2
  exit 1
fi

# the copy's design file names the copy's sources
for design in "$work"/designs/*.json; do
  sed -i -e "s#\"rtl/#\"$tree/rtl/#g" -e "s#\"tb/#\"$tree/tb/#g" \
    -e "s#\"constraints/#\"$tree/constraints/#g" "$design"
done

# one writer at a time, since make steps that run side by side apply it
mkdir -p "$tree"
exec 9> "$tree.lock"
flock 9
rsync -rc --delete "$work"/ "$tree"/
echo "eco $name applied in $tree"
