// Build-time constants shared by the core and its lane partition.
package scd_pkg;

  localparam int WINDOW = 7;  // rounds in each lane's window, 7 to 11

endpackage
