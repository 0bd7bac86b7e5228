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
report = "build/signoff/scd_lane/report.json"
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

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a core chain passes from one clock branch to another (between the region trees of clk, one for each quarter of the core and one for each gap between stacked SRAMs, and between clk and pclk), as the scan description lists them"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]",
         "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]",
         "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]",
         "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]",
         "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "the register map decodes word addresses, so address bits 1:0 are ignored, and its writable fields lie in bits 3:0"

# CROSSINGS
# The core and the register file run on unrelated clocks. Settings cross as
# words held in the register file and loaded on a synchronized toggle,
# status crosses as a snapshot loaded on a synchronized acknowledge, and
# requests cross as four-phase handshakes.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each domain's reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.reg_toggle_reg", "u_regs.reg_bist_req_reg", "u_regs.reg_snap_req_reg",
        "u_control.ctl_bist_ack_reg", "u_control.ctl_snap_ack_reg"]
reason = "settings toggle, BIST and snapshot requests and their acknowledges, each a level that changes once per handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_lane_enable[*]_reg", "u_regs.reg_max_steps[*]_reg"]
to = ["u_control.lane_enable[*]_reg", "u_control.max_steps_raw[*]_reg"]
reason = "settings words held in the register file and loaded in the core on a change of the synchronized toggle, or once after the core's reset"

[[crossing]]
scheme = "qualified"
from = ["u_control.ctl_status[*]_reg"]
to = ["u_regs.status_copy[*]_reg"]
reason = "status snapshot held on the clk side until its acknowledge, and loaded in the register file on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_lane*.msk_data[125]", "u_lane*.msk_data[126]", "u_lane*.msk_data[127]"]
reason = "the top three bits of every lane's mask word are tied low inside the lane, so they have no clock"


# HAND-OFF VIEWS
# The abstract and the timing models that are handed off are committed from
# the final layout by make views, with a first line that names the target,
# and must equal the copies that the rebuild writes with the same line.
[[rebuilt]]
committed = "views/scd_core.lef"
built = "build/handoff/views/scd_core.lef"

[[rebuilt]]
committed = "views/scd_core_*.lib"
built = "build/handoff/views/scd_core_*.lib"

# FAULTS
# The bench's stuck cells must each set their own macro's fail bit, so a
# compare that crosses two banks' read data fails the bench.
[[fault]]
patch = "tests/cases/sim/bist_banks_swapped.patch"
fails = "bench"

# A lane's carry must be gone after the lane is cleared, so the first round
# after a disable keeps its defects at the carried sites.
[[fault]]
patch = "tests/cases/sim/carry_kept_on_clear.patch"
fails = "bench"
