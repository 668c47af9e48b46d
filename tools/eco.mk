# ECO COMPARISON
# Two netlists, register by register. With a register named, the run passes
# only when the data inputs of its bits are all that differ.
ECO_COMPARE = tclsh tools/eco_compare.tcl
