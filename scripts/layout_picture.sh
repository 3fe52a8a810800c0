#!/bin/sh
# PNG of a level: LEVEL=fmt_part PLATFORM_DIR=... BLOCKS_DIR=build
#   scripts/layout_picture.sh DEF PNG [WIDTH [cells|routed [WINDOW [HIGHLIGHT [MARK]]]]]
set -e
: "${SETTINGS_DIR:?}"
# KLayout takes relative LEF paths from the DEF's folder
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
klayout -zz -r scripts/layout_picture.py -rd layout="$1" -rd picture="$2" -rd lefs="$lefs" -rd width="${3:-1000}" \
  -rd view="${4:-cells}" -rd window="$5" -rd highlight="$6" -rd mark="$7"
