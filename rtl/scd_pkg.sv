// Build-time constants shared by the core and its lane partition.
package scd_pkg;

  localparam int WINDOW = 9;  // rounds in each lane's window, 7 to 11

endpackage
