include = "signoff/scd_lane.limits.toml"
design = "designs/scd_lane.json"

[files]
synth = "build/scd_lane/1_synth.v"
odb = "build/scd_lane/6_final.odb"
gds = "build/scd_lane/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/scd_lane/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/scd_lane/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scd_lane/shift.sdc"]

# The clock pin is driven by the core's tree.
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

# Lane budgets of our own, derived from the core floorplan in the lane's
# interface constraints.
[[timing.port]]
name = "*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 7.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The core's packets carry corrections, not grown edges, and no core output
# shows sts_busy. The lane's own testbench compares every mask word and
# commit cycle with its reference decode.
[[extra_bench]]
top = "scd_lane_tb"
files = ["tb/scd_lane_tb.sv"]
plusargs = ["+test=directed", "+test=random", "+test=sites", "+test=late_partner", "+test=column_pairs",
            "+test=decode"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what = "constant_output"
names = ["msk_data[125]", "msk_data[126]", "msk_data[127]"]
reason = "the top three bits of the mask word are reserved and read as zero, as the specification's mask word defines"
