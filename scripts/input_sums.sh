#!/bin/sh
# Stamp of a build step: the sums of the files and settings that the step reads. The stamp
# is replaced only when a sum differs, so the step reruns when the content of an input
# changes and not when only its date does.
# usage: BUILD=build LEVEL_ARRAYS="LEVEL ARRAY...[;LEVEL ARRAY...]" SETTINGS=TEXT \
#   input_sums.sh STAMP TARGET FILE...
set -e
: "${SETTINGS_DIR:?}"
: "${BUILD:?}"
stamp=$1
target=$2
shift 2
mkdir -p "$(dirname "$stamp")"

echo "settings $SETTINGS" > "$stamp.new"
echo "$LEVEL_ARRAYS" | tr ';' '\n' | while read -r level arrays; do
  if [ -n "$level" ]; then
    settings=$(tclsh scripts/stage_settings.tcl "$SETTINGS_DIR/$level.tcl" $arrays)
    echo "$settings" | sed "s/^/settings $level /"
  fi
done >> "$stamp.new"
md5sum "$@" >> "$stamp.new"

# Paths are kept without the build root, so that an ECO's build root, which reaches the
# partition through a link, finds the partition's stamps as they are.
sed -i "s#\(^\|[ =]\)$BUILD/#\1BUILD/#g" "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
  exit 0
fi

if [ -f "$stamp" ]; then
  changed=$(diff "$stamp" "$stamp.new" | sed -n 's/^> [0-9a-f]\{32\}  //p; s/^> \(settings\) .*/\1/p' | sort -u)
  echo "$target: changed" $changed
elif [ -e "$target" ]; then
  # A target made before its stamp existed is taken as it stands
  touch -r "$target" "$stamp.new"
  echo "$target: inputs recorded"
fi
mv "$stamp.new" "$stamp"
