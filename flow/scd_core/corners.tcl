set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_libs [glob $::env(SRAM_VIEWS)/sky130_sram_*_TT_1p8V_25C.lib]

# The SRAMs have a typical view only, so both corners read it and the SDC
# derates it by 10%.
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner slow $::env(LANE_VIEWS)/scd_lane_ss_100C_1v60.lib
read_liberty -corner fast $::env(LANE_VIEWS)/scd_lane_ff_n40C_1v95.lib
foreach corner {slow fast} {
    foreach lib $sram_libs {
        read_liberty -corner $corner $lib
    }
}

source flow/common/wire_rc.tcl
scd::apply_wire_rc scd_core

# Probe cells carry shapes on every layer and the lpflow cells are for other
# supplies, so repair must not use them.
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
