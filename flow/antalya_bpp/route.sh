#!/bin/sh
# usage: route.sh FOLDER
# detailed route of FOLDER/5_1_global.odb, with the spine put back as ordinary wiring in FOLDER/5_route.odb
set -e
folder=$1
openroad="openroad -threads $TOP_CORES -no_init -exit"

ROUTE_DIR=$folder $openroad flow/antalya_bpp/route.tcl > "$folder/5_route.log" 2>&1 \
    || { tail -n 20 "$folder/5_route.log"; exit 1; }
grep "DRT-0199\|violations" "$folder/5_route.log" | tail -4
python3 flow/antalya_bpp/spine_def.py "$folder/5_2_special.def" "$TOP_BUILD/spine/spine.def" "$folder/5_3_route.def"
SPINE_MERGED=$folder/5_3_route.def SPINE_RESTORED=$folder/5_route.odb $openroad flow/antalya_bpp/spine_read.tcl \
    > "$folder/5_3_restore.log" 2>&1 || { tail -n 20 "$folder/5_3_restore.log"; exit 1; }
grep "^spine:" "$folder/5_3_restore.log"
