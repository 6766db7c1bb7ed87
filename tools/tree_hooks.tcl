# CLOCK TREE
# laypnr's tree builder takes the named clock gates as leaves of the tree. It
# balances each gate's clock pin with the registers and builds nothing behind
# it.
proc tree_leaf_gates {gates} {
  if {[llength $gates] > 0} {
    set_cts_config -leaf_gates $gates
  }
}
