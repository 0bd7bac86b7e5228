include = "signoff/scd_core.limits.toml"
design = "design.json"
[files]
synth = "build/scd_core/1_synth.v"
odb = "build/scd_core/6_final.odb"
gds = "build/scd_core/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
