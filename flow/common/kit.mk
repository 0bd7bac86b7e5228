# Kit files that both the ORFS configuration and the project's own Tcl
# stages read. Each corner's list ends with the macros' views of that corner,
# which a level appends to SCD_SLOW_MACRO_LIBS and the like.

SCD_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SCD_PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd

SCD_SLOW_LIBS = $(SCD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SCD_SLOW_MACRO_LIBS)
SCD_FAST_LIBS = $(SCD_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SCD_FAST_MACRO_LIBS)
SCD_TYPICAL_LIBS = $(SCD_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SCD_TYPICAL_MACRO_LIBS)

# Corners by role, and the kit's name for each, which view files carry.
SCD_CORNERS = slow fast typical
SCD_LABEL_slow = ss_100C_1v60
SCD_LABEL_fast = ff_n40C_1v95
SCD_LABEL_typical = tt_025C_1v80

# Extraction rules by corner: the kit's maximum stack at ss, nominal at tt
# and minimum at ff.
SCD_EXTRACT_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
SCD_EXTRACT_slow = $(SCD_EXTRACT_DIR)/rules.openrcx.sky130A.max.calibre
SCD_EXTRACT_typical = $(SCD_EXTRACT_DIR)/rules.openrcx.sky130A.nom.calibre
SCD_EXTRACT_fast = $(SCD_EXTRACT_DIR)/rules.openrcx.sky130A.min.calibre
