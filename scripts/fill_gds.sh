#!/bin/sh
# Density fill of a streamed level: LEVEL=fmt_part scripts/fill_gds.sh IN_GDS OUT_GDS REPORT
set -e
: "${SETTINGS_DIR:?}"
settings=$(tclsh <<END
source $SETTINGS_DIR/$LEVEL.tcl
foreach entry \$fill(layers) {
  lassign \$entry layer spacing box_spacing inset boxes
  lappend layers [concat \$layer \$spacing \$box_spacing \$inset {*}\$boxes]
}
puts [join \$layers ";"]
puts [join \$fill(clear) ";"]
END
)
klayout -zz -r scripts/fill_gds.py -rd gds_in="$1" -rd gds_out="$2" -rd report="$3" \
  -rd fill="$(echo "$settings" | sed -n 1p)" -rd clear="$(echo "$settings" | sed -n 2p)"
