# The tree builder puts macros on a tree of their own and delays the register tree to
# match it, so the macros' clock pins come off the clock net here. post_cts.tcl hangs
# them on taps ahead of the register mean.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { [$iterm getNet] == "NULL" || [[$iterm getNet] getName] != "clk" } {
    utl::error FLW 921 "macro [$inst getName] is not on the clock net clk"
  }
  $iterm disconnect
  incr count
}
utl::info FLW 922 "$count macro clock pins taken off the tree"
