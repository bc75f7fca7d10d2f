# Sessions on the recovered block read the RVT views beside the LVT and SLVT
# ones, because flow/vt_swap.tcl swaps cells to RVT. The stages before it load
# no RVT view (flow/corners.tcl), so that no repair can pick one; this
# corner_libs replaces theirs in every session that sources this file.
set rvt_lef [file join $platform_dir lef asap7sc7p5t_28_R_1x_220121a.lef]

proc corner_libs {process} {
    global lib_dir sram_masters
    set libs {}
    foreach vt {RVT LVT SLVT} {
        lappend libs \
            $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
    foreach master $sram_masters {
        lappend libs $lib_dir/$master.lib
    }
    return $libs
}
