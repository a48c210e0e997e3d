# Manifest of the hand-off views: every file with its checksum and source, the database,
# the commit and the sign-off run they belong to. Runs in tclsh.
set root $::env(VIEW_ROOT)
set out $::env(VIEW_OUT)
set results $::env(VIEW_RESULTS)
set platform $::env(PLATFORM_DIR)
set signoff $::env(VIEW_SIGNOFF)
set design coquina_bse

# An ECO has no tree-stage or synthesis database of its own. Its scan view is written from
# the final database, and the synth view is compared with its synthesized netlist.
set scan_source [expr { [info exists ::env(VIEW_SCAN_DB)] ? $::env(VIEW_SCAN_DB) : "$results/4_1_cts.odb" }]
set synth_reference [expr { [info exists ::env(VIEW_SYNTH_REFERENCE)] ? $::env(VIEW_SYNTH_REFERENCE) : "$results/1_synth.odb" }]

proc quoted { text } {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc checksum { path } {
  return [lindex [exec sha256sum $path] 0]
}

proc file_entry { base path {extra {}} } {
  set fields [list "\"path\": [quoted $path]" "\"sha256\": [quoted [checksum $base/$path]]" "\"bytes\": [file size $base/$path]"]
  foreach {key value} $extra {
    lappend fields "[quoted $key]: $value"
  }
  return "\{[join $fields {, }]\}"
}

# sources of each view
set sources [dict create \
  gds/$design.gds "$results/6_final.gds" \
  lef/$design.lef "$results/6_final.odb" \
  verilog/$design.synth.v "$results/1_2_yosys.v" \
  verilog/$design.scan.v "$scan_source" \
  verilog/$design.final.v "$results/6_final.v" \
  verilog/$design.lvs.v "$results/6_final.odb" \
  sdc/$design.func.sdc "$root/constraints/func.sdc" \
  sdc/$design.shift.sdc "$root/constraints/shift.sdc" \
  sdc/$design.flow.sdc "$root/constraints/flow.sdc"]
foreach corner $::env(VIEW_CORNERS) {
  dict set sources lib/${design}_$corner.lib "$results/6_final.odb"
  dict set sources lib/${design}_$corner.libraries "$platform/lib/NLDM"
  dict set sources spef/${design}_$corner.spef "$results/6_final.odb"
  dict set sources sdc/${design}_$corner.model.sdc "$root/constraints/func.sdc"
}

set entries {}
set missing {}
foreach folder {gds lef lib spef sdc verilog} {
  foreach path [lsort [glob -nocomplain -directory $out/$folder *]] {
    set relative $folder/[file tail $path]
    set source ""
    if { [dict exists $sources $relative] } {
      set source [dict get $sources $relative]
    }
    set extra [list view [quoted $folder] source [quoted $source]]
    lappend entries [file_entry $out $relative $extra]
  }
}
dict for {relative source} $sources {
  if { ![file exists $out/$relative] } {
    lappend missing $relative
  }
}
if { [llength $missing] > 0 } {
  puts stderr "views: missing [join $missing {, }]"
  exit 1
}

# provenance
set commit [string trim [exec git -C $root rev-parse HEAD]]
set modified {}
foreach line [split [exec git -C $root status --porcelain --untracked-files=no] \n] {
  if { [string trim $line] != "" } {
    lappend modified [quoted [string range $line 3 end]]
  }
}
set tool [string trim [exec openroad -version]]

set sessions {}
if { [file exists $out/logs/sessions.txt] } {
  set handle [open $out/logs/sessions.txt r]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line name seconds
    lappend sessions "\{\"name\": [quoted $name], \"seconds\": $seconds\}"
  }
  close $handle
}

set rules {}
foreach corner $::env(VIEW_CORNERS) {
  set path $::env(VIEW_RCX_RULES_$corner)
  lappend rules "[quoted $corner]: \{\"path\": [quoted $path], \"sha256\": [quoted [checksum $path]]\}"
}

set signoff_report "null"
if { [file exists $signoff/report.json] } {
  set signoff_report [quoted [checksum $signoff/report.json]]
}

set target [expr { [info exists ::env(VIEW_TARGET)] ? $::env(VIEW_TARGET) : "make views" }]

set handle [open $out/manifest.json w]
puts $handle "\{"
puts $handle "  \"design\": [quoted $design],"
puts $handle "  \"generated_by\": \"$target (flow/scripts/views*.tcl)\","
puts $handle "  \"commit\": [quoted $commit],"
puts $handle "  \"modified_files\": \[[join $modified {, }]\],"
puts $handle "  \"openroad\": [quoted $tool],"
puts $handle "  \"database\": \{\"path\": [quoted $results/6_final.odb], \"sha256\": [quoted [checksum $results/6_final.odb]]\},"
puts $handle "  \"netlists\": \{\"synth\": [quoted $synth_reference], \"scan\": [quoted $scan_source], \"final\": [quoted $results/6_final.odb], \"lvs\": [quoted $results/6_final.odb]\},"
puts $handle "  \"signoff_run\": \{\"path\": [quoted $signoff], \"report_sha256\": $signoff_report\},"
puts $handle "  \"platform\": \{\"path\": [quoted $platform], \"built_by\": \"make platform\", \"trim_script\": [file_entry $root flow/platform/trim_platform.tcl]\},"
puts $handle "  \"extraction_rules\": \{[join $rules {, }]\},"
puts $handle "  \"sessions\": \[[join $sessions {, }]\],"
puts $handle "  \"files\": \["
puts $handle "    [join $entries ",\n    "]"
puts $handle "  \]"
puts $handle "\}"
close $handle
