# hand-off views of the routed block, one corner a session: with several corners
# loaded, the fast Liberty view would get the slow clock-to-output
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set results $::env(VIEW_RESULTS)
set out $::env(VIEW_OUT)

foreach lib [glob $platform/lib/NLDM/*_${corner}_*.lib*] {
  if { [regexp {_(L|SL)VT_} $lib] && ![regexp {FAKE} $lib] } {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $results/6_final.odb

# the SDC without set_driving_cell, which write_timing_model would count into every arc
set ::env(CONSTRAINTS_DIR) $::env(VIEW_CONSTRAINTS)
set ::clock_tree_built 1
# (OpenSTA has no command that removes a driving cell, so the SDC's set_driving_cell
# is read as a no-op)
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}
read_sdc $::env(VIEW_CONSTRAINTS)/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/coquina_bse_${corner}.spef
write_timing_model -library_name coquina_bse_${corner} $out/coquina_bse_${corner}.lib

if { $corner == "TT" } {
  write_verilog $out/coquina_bse.v
  write_abstract_lef $out/coquina_bse.lef
  write_sdc $out/coquina_bse.sdc
}
