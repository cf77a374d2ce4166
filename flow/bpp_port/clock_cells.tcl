# The clk_core and clk_port trees are built from SLVT buffers and clock gates. Their Liberty is read
# here and not in setup.tcl, so that the stages up to the stitched database keep their inputs.
set clock_vt SL
foreach corner $corners {
    set suffix [dict get $corner_libraries $corner]
    foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${group}_${clock_vt}VT_${suffix}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_INVBUF_${clock_vt}VT_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SEQ_${clock_vt}VT_${suffix}_nldm_220123.lib
}

# SLVT stays with the clock trees, so repair never picks it
lappend dont_use *_ASAP7_75t_$clock_vt
set hold_buffers [lmap tag $vt_tags {string cat HB*_ASAP7_75t_$tag}]
