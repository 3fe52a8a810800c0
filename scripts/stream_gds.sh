#!/bin/sh
# GDS of a routed level: LEVEL=fmt_part PLATFORM_DIR=... BLOCKS_DIR=build scripts/stream_gds.sh DEF GDS "CELL_GDS ..." EMPTY_REGEX
set -e
: "${SETTINGS_DIR:?}"
blocks=$(cd "$BLOCKS_DIR" && pwd)
lefs=$(tclsh <<END
source flow/kit.tcl
source $SETTINGS_DIR/$LEVEL.tcl
set views [list \$tech_lef \$cell_lef]
foreach master \$design(srams) { lappend views \$platform_dir/lef/\$master.lef }
foreach block \$design(blocks) { lappend views $blocks/\$block/\$block.lef }
puts \$views
END
)
klayout -zz -r scripts/stream_gds.py -rd def_file="$1" -rd gds_file="$2" -rd lefs="$lefs" -rd cells="$3" \
  -rd tech="$PLATFORM_DIR/sg13g2.lyt" -rd empty_ok="$4"
