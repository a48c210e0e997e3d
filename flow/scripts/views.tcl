# Timing views of the routed block at one corner. Each corner gets a session of its own,
# because with several corners loaded the fast model took the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set results $::env(VIEW_RESULTS)
set out $::env(VIEW_OUT)

# libraries of the corner
set libraries {}
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib*]] {
  if { [regexp {_(LVT|SLVT)_} $lib] && ![regexp {FAKE} $lib] } {
    lappend libraries $lib
  }
}
lappend libraries $platform/lib/NLDM/fakeram7_128x64.lib $platform/lib/NLDM/fakeram_256x128.lib
foreach lib $libraries {
  read_liberty $lib
}
set list_file [open $out/lib/coquina_bse_${corner}.libraries w]
puts $list_file [join $libraries \n]
close $list_file

read_db $results/6_final.odb

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $out/spef/coquina_bse_${corner}.spef
read_spef $out/spef/coquina_bse_${corner}.spef

# func constraints without driving cells and loads
# write_timing_model counts the clock port's driving cell into every arc, and it keeps the
# port loads in the delay to each output and then adds the top's load on top of them
# (25 ps on a BUFx2 port driver at 10 fF). OpenSTA has no command that removes either, so
# both are no-ops while the SDC is read.
set ::env(CONSTRAINTS_DIR) $::env(VIEW_CONSTRAINTS)
set ::clock_tree_built 1
foreach command {set_driving_cell set_load} {
  rename $command sdc_$command
  proc $command { args } {}
}
read_sdc $::env(VIEW_CONSTRAINTS)/func.sdc
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename sdc_$command $command
}
write_sdc $out/sdc/coquina_bse_${corner}.model.sdc

write_timing_model -library_name coquina_bse_${corner} -cell_name coquina_bse $out/lib/coquina_bse_${corner}.lib
