include = "signoff/scd_core.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/scd_core/1_synth.v"
odb = "build/scd_core/6_final.odb"
gds = "build/scd_core/6_final.gds"

# MACROS
# The SRAM LEFs are run-time copies with antenna gate areas on every input
# pin, which the kit's LEFs lack.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "scd_lane"
lef = "build/scd_lane/views/scd_lane.lef"
gds = "build/scd_lane/6_final.gds"
lib = { slow = "build/scd_lane/views/scd_lane_ss_100C_1v60.lib", typical = "build/scd_lane/views/scd_lane_tt_025C_1v80.lib", fast = "build/scd_lane/views/scd_lane_ff_n40C_1v95.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/scd_core/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/scd_core/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scd_core/shift.sdc"]

# PORTS
# The ready signals run against their streams, so they get budgets of their
# own: syn_ready leaves 6.0 ns to the link receiver, cor_ready arrives like
# the syndrome inputs.
[[timing.port]]
name = "syn_ready"
modes = ["func", "bist"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "cor_ready"
modes = ["func", "bist"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "*"
input_ns = [0.0, 5.3]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# SRAM address and mask pins carry a 0.04 ns slew limit in the kit's
# Liberty that no cell meets at the slow corner. Each is driven by its own
# buffer after the BIST mux and held to the SDC's limit.
[[timing.macro_pin]]
name = ["u_round_buffer/u_low/u_sram/addr0*", "u_round_buffer/u_low/u_sram/addr1*", "u_round_buffer/u_low/u_sram/wmask0*",
        "u_round_buffer/u_high/u_sram/addr0*", "u_round_buffer/u_high/u_sram/addr1*", "u_round_buffer/u_high/u_sram/wmask0*",
        "u_mask_store/u_bank0/u_sram/addr0*", "u_mask_store/u_bank0/u_sram/addr1*", "u_mask_store/u_bank0/u_sram/wmask0*",
        "u_mask_store/u_bank1/u_sram/addr0*", "u_mask_store/u_bank1/u_sram/addr1*", "u_mask_store/u_bank1/u_sram/wmask0*",
        "u_mask_store/u_bank2/u_sram/addr0*", "u_mask_store/u_bank2/u_sram/addr1*", "u_mask_store/u_bank2/u_sram/wmask0*",
        "u_mask_store/u_bank3/u_sram/addr0*", "u_mask_store/u_bank3/u_sram/addr1*", "u_mask_store/u_bank3/u_sram/wmask0*"]
reason = "the kit's SRAM Liberty limits address and mask slew to 0.04 ns, which no sky130_fd_sc_hd cell meets at ss_100C_1v60"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
