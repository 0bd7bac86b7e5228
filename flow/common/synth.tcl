# ORFS synthesis with flops named after the register bit they hold.
#
# ORFS calls 'rename -wire' (imported into Tcl as 'renames') once, after the
# fine-grained synthesis and before dfflibmap. Defining the proc first keeps
# yosys -import from replacing it, so this is the hook point.
proc renames {args} {
  yosys splitnets
  yosys rename -wire -suffix _reg t:*DFF*
  yosys rename {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
