# One mode's constraints resolved into a single file on the routed block. The port delays
# refer to the register nearest the mean clock arrival, and with every corner and its
# parasitics loaded that register is picked for all corners at once.
set mode $::env(VIEW_MODE)
set platform $::env(PLATFORM_DIR)
set out $::env(VIEW_OUT)
set corners {SS TT FF}

define_corners {*}$corners
foreach corner $corners {
  set list_file [open $out/lib/coquina_bse_${corner}.libraries r]
  foreach lib [split [string trim [read $list_file]] \n] {
    read_liberty -corner $corner $lib
  }
  close $list_file
}

read_db $::env(VIEW_RESULTS)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $out/spef/coquina_bse_${corner}.spef
}

set ::env(CONSTRAINTS_DIR) $::env(VIEW_CONSTRAINTS)
set ::clock_tree_built 1
read_sdc $::env(VIEW_CONSTRAINTS)/$mode.sdc
write_sdc $out/sdc/coquina_bse.$mode.sdc
