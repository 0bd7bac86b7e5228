# NAME DATABASE SETTINGS EXPECTED
# Every line of EXPECTED must appear in the check's output. A case that
# expects a FAIL line must also end with a non-zero exit.
clean blocks_clean.def settings.tcl {
    {PASS orientation}
    {PASS pins}
    {PASS channel}
    {PASS layers}
}
macro_turned macro_turned.def settings.tcl {
    {FAIL orientation: u_mask_store/u_bank2/u_sram is R270}
}
pin_sides pin_sides.def settings.tcl {
    {FAIL pins: syn_valid is on the right side, it belongs on the left side}
    {FAIL pins: cor_valid is on the bottom side, it belongs on the right side}
}
channel_narrow channel_narrow.def settings.tcl {
    {FAIL channel: u_mask_store/u_bank2/u_sram south read face has 19.80 um clear, at least 60 um needed}
    {FAIL channel: u_round_buffer/u_low/u_sram south write face meets the read face of u_round_buffer/u_high/u_sram}
}
settings_turned blocks_clean.def settings_turned.tcl {
    {FAIL orientation: settings mask_store_orient holds W}
}
settings_pin_side blocks_clean.def settings_pin_side.tcl {
    {FAIL pins: settings pin_sides puts syn_* on the right side, it belongs on the left side}
}
settings_layers blocks_clean.def settings_layers.tcl {
    {FAIL layers: settings max_routing_layer is 'met4', scd_core needs met5}
}
missing_database absent.def settings.tcl {
    {FAIL input: FLOORPLAN_DB names tests/cases/floorplan/absent.def, which is not readable}
}
lane_chains lane_chains.def lane_settings.mk {
    {PASS pins}
    {PASS layers}
    {FAIL scan: chain 3 ends on the synchronizer first stage u_sync/stage1_reg}
    {FAIL scan: chains of 3,3,3,2 flops differ by 33.3%, more than 10%}
}
