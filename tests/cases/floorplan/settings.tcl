set macro_halo 5.0
set round_buffer_orient {N FS}
set mask_store_orient {FS N FS N}
set lane_orient {N FS N FS}
set pin_sides {
    left   {syn_*}
    right  {cor_*}
    bottom {clk rst_n pclk presetn apb_* scan_* test_mode}
}
set min_routing_layer met1
set max_routing_layer met5
set sync_first_stage {*/stage1_reg*}
