# Writes a DEF of a stage database for the layout picture.
# Usage: openroad -exit layout_png.tcl with SCD_INPUT (odb) and SCD_DEF set.
read_db $::env(SCD_INPUT)
write_def $::env(SCD_DEF)
