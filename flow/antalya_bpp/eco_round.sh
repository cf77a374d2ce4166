#!/bin/sh
# usage: eco_round.sh INPUT FOLDER
# One ECO round on INPUT.odb and INPUT.spef: repair, a new route of every signal net and fill, into
# FOLDER/6_final. A database without a violation is copied through.
set -e
input=$1
folder=$2
openroad="openroad -threads $TOP_CORES -no_init -exit"

rm -rf "$folder"
mkdir -p "$folder"
ECO_INPUT=$input ECO_OUTPUT=$folder $openroad flow/antalya_bpp/eco.tcl > "$folder/6_0_eco.log" 2>&1 \
    || { tail -n 20 "$folder/6_0_eco.log"; exit 1; }
grep "^eco:" "$folder/6_0_eco.log"
if [ -f "$folder/6_final.odb" ]; then
    exit 0
fi

sh flow/antalya_bpp/route.sh "$folder"
FILL_INPUT=$folder/5_route.odb FILL_OUTPUT=$folder/6_final $openroad flow/antalya_bpp/final.tcl \
    > "$folder/6_1_fill.log" 2>&1 || { tail -n 20 "$folder/6_1_fill.log"; exit 1; }
tail -4 "$folder/6_1_fill.log"
