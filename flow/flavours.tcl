# Sessions on the recovered block read the RVT views beside the LVT and SLVT
# ones, because flow/vt_swap.tcl swaps cells to RVT.
set corner_flavours {RVT LVT SLVT}
set rvt_lef [file join $platform_dir lef asap7sc7p5t_28_R_1x_220121a.lef]
