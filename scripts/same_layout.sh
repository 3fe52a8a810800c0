#!/bin/sh
# A level rebuilt in another build root must equal the one it stands for: the routed DEF,
# the filled GDS, the netlist and the timing views, byte for byte.
# usage: same_layout.sh FOLDER COPY LEVEL
set -e
folder=$1
copy=$2
level=$3
status=0
for file in 11_eco.def final.v $level.gds $level.lef ${level}_slow.lib ${level}_typ.lib ${level}_fast.lib; do
  if [ ! -f "$folder/$file" ] || [ ! -f "$copy/$file" ]; then
    echo "same layout: $file missing in $folder or $copy"
    status=1
  elif cmp -s "$folder/$file" "$copy/$file"; then
    echo "same layout: $file equal"
  else
    echo "same layout: $file differs"
    status=1
  fi
done
[ $status -eq 0 ] && echo "same layout: $copy equals $folder" || echo "same layout: $copy differs from $folder"
exit $status
