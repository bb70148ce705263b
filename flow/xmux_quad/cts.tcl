# the quad's trees, from its gates out
source flow/common/clock_tree.tcl
