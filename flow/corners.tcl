# ------------------------------------------------------------------------------
# corners.tcl
# SS and FF libraries as the slow and fast corners
# ------------------------------------------------------------------------------

# Sourced by the report and view scripts ahead of read_db. FDXEC_CORNERS
# narrows the set, for views written one corner a session.
set fdxec_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set fdxec_corners [expr {[info exists ::env(FDXEC_CORNERS)] ? $::env(FDXEC_CORNERS) : {slow fast}}]
define_corners {*}$fdxec_corners
foreach corner $fdxec_corners {
    set kind [dict get {slow SS fast FF typical TT} $corner]
    foreach vt {R L SL} {
        foreach file [list AO_${vt}VT_${kind}_nldm_211120.lib.gz INVBUF_${vt}VT_${kind}_nldm_220122.lib.gz \
                          OA_${vt}VT_${kind}_nldm_211120.lib.gz SEQ_${vt}VT_${kind}_nldm_220123.lib \
                          SIMPLE_${vt}VT_${kind}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $fdxec_lib_dir/asap7sc7p5t_$file
        }
    }
    read_liberty -corner $corner $fdxec_lib_dir/fakeram7_2048x39.lib
}
