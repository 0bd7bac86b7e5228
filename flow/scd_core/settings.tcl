# OUTLINE
set core_margin 10.0
set ingest_width 110.0      ;# west strip for ingest, beside the syn_ pins
set load_channel 130.0      ;# round-buffer column to lane load pins
set spine_width 260.0       ;# commit chains, mask-store write register, peeler overflow
set south_strip 60.0        ;# south pins and their first cells
set side_clearance 20.0

# SRAM CHANNELS
set read_channel 60.0
set write_channel 80.0
set end_channel 40.0
set macro_halo 5.0
set face_band 16.0          ;# rows along each SRAM face kept open in shared channels

# SRAM ORIENTATION
# Listed from south to north, in instance name order.
set round_buffer_orient {N FS}
set mask_store_orient {FS N FS N}

# LANES
# Listed from north to south, in instance name order. The lane brings all its
# pins out on its west and east faces, so a flip would gain nothing.
set lane_orient {N N N N}
set lane_channel 30.0         ;# upper bound, rounded down to the met3 track pitch

# PIN SIDES
set pin_sides {
    left   {syn_*}
    right  {cor_*}
    bottom {clk rst_n pclk presetn apb_* scan_* test_mode}
}

# ROUTING
set min_routing_layer met1
set max_routing_layer met5

# PLACEMENT
set place_density 0.45

# SCAN
set scan_chains 4
set scan_max_length 1200
set sync_first_stage {*/stage1_reg*}
