#!/bin/sh
# Copy of the released rtl/, model/ and tb/ with patches applied in order, under a build
# folder. The copy is made again only when the content of the tree or of a patch changes,
# and its .applied stamp is then the only file whose date moves.
# usage: patched_copy.sh DEST PATCH...
set -e
dest=$1
shift
mkdir -p "$dest"

sum=$( { for patch in "$@"; do echo "$patch"; cat "$patch"; done
         find rtl model tb -type f | LC_ALL=C sort | while read -r file; do echo "$file"; cat "$file"; done; } \
       | md5sum | cut -d' ' -f1 )
if [ -f "$dest/.applied" ] && [ "$(cat "$dest/.applied")" = "$sum" ]; then
  exit 0
fi

rm -rf "$dest"
mkdir -p "$dest"
cp -r rtl model tb "$dest"/
for patch in "$@"; do
  echo "patched copy: applying $patch"
  # Each patch must apply exactly, with no offset fuzz
  if ! patch -d "$dest" -p1 -F0 -N --no-backup-if-mismatch < "$patch" > "$dest/patch.log" 2>&1; then
    sed 's/^/  /' "$dest/patch.log"
    exit 1
  fi
  sed 's/^/  /' "$dest/patch.log"
done
for list in part top; do
  sed "s|^rtl/|$dest/rtl/|" rtl/$list.f > "$dest/$list.f"
done
echo "$sum" > "$dest/.applied"
