# REBUFFER CHAINS
# The setup repair can string rebuffer cells one behind another on a path that it then fails to close: 30 of them
# (3.5 ns) between the cluster store and the scheduler in run w04. Such chains are removed and the repair runs again.
proc rebuffer_chain_cells { } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match *rebuffer* [$inst getName]] } {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if { $driver != "NULL" && [string match *rebuffer* [[$driver getInst] getName]] } {
      lappend cells [$inst getName] [[$driver getInst] getName]
    }
  }
  return [lsort -unique $cells]
}
