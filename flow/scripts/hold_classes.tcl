suppress_message STA 1212

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set results $::env(RESULTS_DIR)
set reports [setting HOLD_CLASSES_DIR $::env(REPORTS_DIR)]
set database [setting HOLD_CLASSES_DATABASE 6_final.odb]
set tree_database [setting HOLD_CLASSES_TREE 4_1_cts_tree.odb]
set corner [setting HOLD_CLASSES_CORNER ""]
set spef [setting HOLD_CLASSES_SPEF ""]
set corner_name [dict get {WC SS BC FF "" ""} $corner]
set tag [file rootname $database][expr { $corner == "" ? "" : "_$corner_name" }]
file mkdir $reports

# one corner a session, as sign-off times it
if { $corner != "" } {
  define_corners $corner
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/$database
set block [ord::get_db_block]

proc unit_of { name } {
  if { [regexp {^(u_[^.]+)\.} $name -> unit] } {
    return $unit
  }
  return top
}

proc is_register { master } {
  return [expr { [$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] }]
}

proc pin_kind { inst pin } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return "macro input"
  }
  if { [string match ICG* [$master getName]] } {
    return "clock gate enable"
  }
  switch $pin {
    SI { return "scan input" }
    D { return "D" }
    SE { return "scan enable" }
  }
  return "other"
}

# {kind unit} of every register, macro or output pin that a net reaches through
# combinational cells and hold buffers
proc net_reach { net } {
  global reach
  set id [$net getId]
  if { [info exists reach($id)] } {
    return $reach($id)
  }
  set reach($id) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend found [list "output port" ports]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_register [$inst getMaster]] } {
      lappend found [list [pin_kind $inst [[$iterm getMTerm] getName]] [unit_of [$inst getName]]]
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend found {*}[net_reach [$output getNet]]
      }
    }
  }
  set reach($id) [lsort -unique $found]
  return $reach($id)
}

proc buffer_kind { kinds } {
  switch -- [join $kinds ,] {
    "scan input" { return "scan input" }
    "D" { return "D" }
    "D,scan input" { return "D and scan input" }
  }
  if { [lsearch $kinds "macro input"] >= 0 } {
    return "macro input"
  }
  return "other"
}

proc relation { launch_gate capture_gate } {
  if { $launch_gate == "" && $capture_gate == "" } {
    return "both ungated"
  }
  if { $launch_gate == $capture_gate } {
    return "same gate"
  }
  if { $launch_gate == "" } {
    return "ungated to gated"
  }
  if { $capture_gate == "" } {
    return "gated to ungated"
  }
  return "two gates"
}

# clock gate above a clock net, through clock buffers; empty for an ungated register
proc gate_above { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return [$driver getName]
    }
    if { ![regexp {^(BUF|INV|CKINV)} $master] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc register_driver { net } {
  for { set depth 0 } { $depth < 256 && $net != "NULL" } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![string match hold* [$driver getName]] } {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if { $driver != "NULL" && [is_register [$driver getMaster]] } {
    return $driver
  }
  return NULL
}

# scan inputs that a net reaches through hold buffers alone
proc scan_sinks { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match hold* [$inst getName]] } {
      lappend found {*}[scan_sinks [[$inst findITerm Y] getNet]]
    } elseif { [[$iterm getMTerm] getName] == "SI" && [is_register [$inst getMaster]] } {
      lappend found $inst
    }
  }
  return $found
}

# rows and columns of a count table, with totals
proc write_table { stream title rows row_field column_field columns } {
  set counts [dict create]
  set row_keys {}
  foreach row $rows {
    set key [dict get $row $row_field]
    dict incr counts "$key\t[dict get $row $column_field]"
    lappend row_keys $key
  }
  puts $stream "\n$title"
  puts $stream [join [concat [list $row_field] $columns total] \t]
  set sums [lrepeat [llength $columns] 0]
  foreach key [lsort -unique $row_keys] {
    set line [list $key]
    set total 0
    set index 0
    foreach column $columns {
      set count [expr { [dict exists $counts "$key\t$column"] ? [dict get $counts "$key\t$column"] : 0 }]
      lappend line $count
      incr total $count
      lset sums $index [expr { [lindex $sums $index] + $count }]
      incr index
    }
    puts $stream [join [concat $line $total] \t]
  }
  puts $stream [join [concat total $sums [tcl::mathop::+ {*}$sums]] \t]
}

# hold buffers: new since the tree database and named by the hold repair
set tree_db [odb::dbDatabase_create]
odb::read_db $tree_db $results/$tree_database
set tree_block [[$tree_db getChip] getBlock]
set hold_buffers {}
set other_new [dict create]
set tree_hold 0
foreach inst [$block getInsts] {
  if { [$tree_block findInst [$inst getName]] != "NULL" } {
    if { [string match hold* [$inst getName]] } {
      incr tree_hold
    }
    continue
  }
  set master [$inst getMaster]
  if { [string match hold* [$inst getName]] && [string match BUF* [$master getName]] } {
    lappend hold_buffers $inst
  } elseif { [$master getType] == "CORE" && ![string match TAPCELL* [$master getName]] && ![string match DECAP* [$master getName]] } {
    dict incr other_new [$master getName]
  }
}
odb::dbDatabase_destroy $tree_db
# a tree database taken after the hold repair would hide the buffers
if { $tree_hold > 0 } {
  utl::error FLW 960 "hold classes: $tree_database already holds $tree_hold hold* instances, so it is not the database before hold repair"
}

set heads 0
set buffer_rows {}
set stream [open $reports/hold_buffers_$tag.tsv w]
puts $stream "buffer\tkind\tunit\tchain_head\tendpoint_kinds\tendpoint_units\thop_relation"
foreach inst $hold_buffers {
  set input_net [[$inst findITerm A] getNet]
  set head 1
  foreach iterm [$input_net getITerms] {
    if { [$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]] } {
      set head 0
    }
  }
  incr heads $head
  set reached [net_reach [[$inst findITerm Y] getNet]]
  set kinds [lsort -unique [lmap pair $reached { lindex $pair 0 }]]
  set units [lsort -unique [lmap pair $reached { lindex $pair 1 }]]
  set kind [buffer_kind $kinds]
  set unit [expr { [llength $units] == 1 ? [lindex $units 0] : "several" }]

  # clock relation of the chain hop that a scan input buffer serves
  set hop "-"
  set launch [register_driver $input_net]
  set captures [scan_sinks [[$inst findITerm Y] getNet]]
  if { $kind == "scan input" && $launch != "NULL" && [$launch findITerm CLK] != "NULL" && [llength $captures] == 1 } {
    set capture [lindex $captures 0]
    set hop [relation [gate_above [[$launch findITerm CLK] getNet]] [gate_above [[$capture findITerm CLK] getNet]]]
  }
  lappend buffer_rows [dict create unit $unit kind $kind relation $hop]
  puts $stream [join [list [$inst getName] $kind $unit $head [join $kinds ,] [join $units ,] $hop] \t]
}
close $stream

set summary [open $reports/hold_classes_$tag.txt w]
puts $summary "database $database, tree $tree_database: [llength $hold_buffers] hold buffers in $heads chains"
puts $summary "other cells new since the tree: $other_new"
write_table $summary "hold buffers by unit and endpoint kind" $buffer_rows unit kind \
  {{scan input} D {D and scan input} {macro input} other}
write_table $summary "scan input hold buffers by unit and the clock gates of the hop" \
  [lmap row $buffer_rows { if { [dict get $row kind] != "scan input" } continue; set row }] unit relation \
  {{both ungated} {same gate} {two gates} {ungated to gated} {gated to ungated} -}

if { $corner == "" } {
  close $summary
  puts [exec cat $reports/hold_classes_$tag.txt]
  exit
}

if { $spef == "" } {
  utl::error FLW 962 "hold classes: a corner needs its parasitics in HOLD_CLASSES_SPEF"
}

# extracted parasitics, read again after the SDC because its mean clock arrivals
# timed the design before the port loads were set
read_spef -corner $corner $results/$spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef -corner $corner $results/$spef

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

proc clock_arrival { pin side inverted } {
  set edge [expr { $inverted ? "fall" : "rise" }]
  return [get_property $pin arrival_${side}_$edge]
}

proc inverts { pin } {
  set cell [[$pin instance] liberty_cell]
  return [expr { $cell != "NULL" && [$cell is_inverter] }]
}

proc clock_cells { pins } {
  set count 0
  foreach pin $pins {
    if { ![$pin is_top_level_port] && [get_property $pin direction] == "output" } {
      incr count
    }
  }
  return $count
}

# launch and capture clock pins of a path, from the clock port to the register clock pins
proc clock_paths { end } {
  set launch_pins {}
  set start [get_full_name [get_property $end startpoint]]
  foreach pin [lreverse [[$end path] pins]] {
    if { [get_full_name $pin] == $start } {
      break
    }
    lappend launch_pins $pin
  }
  set capture_path [$end target_clk_path]
  set capture_pins [expr { $capture_path == "NULL" ? {} : [lreverse [$capture_path pins]] }]
  return [list $launch_pins $capture_pins]
}

# The clock paths split where they part. The first cell below the parting point on each
# side names the split.
proc clock_split { launch_pins capture_pins } {
  if { [llength $launch_pins] == 0 || [llength $capture_pins] == 0 } {
    return [dict create depth port split port relation port launch_cells 0 capture_cells [clock_cells $capture_pins]]
  }

  set shared 0
  set parting_inverted 0
  while { $shared < [llength $launch_pins] && $shared < [llength $capture_pins] \
            && [get_full_name [lindex $launch_pins $shared]] == [get_full_name [lindex $capture_pins $shared]] } {
    set pin [lindex $launch_pins $shared]
    if { [clock_cells [list $pin]] && [inverts $pin] } {
      set parting_inverted [expr { !$parting_inverted }]
    }
    incr shared
  }
  set launch_inverted $parting_inverted
  foreach pin [lrange $launch_pins $shared end] {
    if { [clock_cells [list $pin]] && [inverts $pin] } {
      set launch_inverted [expr { !$launch_inverted }]
    }
  }

  set split "same leaf"
  foreach pins [list $launch_pins $capture_pins] {
    if { $shared < [llength $pins] - 1 } {
      if { [string match ICG* [get_property [[lindex $pins $shared] instance] ref_name]] } {
        set split "clock gate"
      } elseif { $split == "same leaf" } {
        set split buffer
      }
    }
  }
  set gates {}
  foreach pins [list $launch_pins $capture_pins] {
    set gate ""
    foreach pin $pins {
      if { [clock_cells [list $pin]] && [string match ICG* [get_property [$pin instance] ref_name]] } {
        set gate [get_full_name [$pin instance]]
      }
    }
    lappend gates $gate
  }
  set parting_pin [lindex $launch_pins [expr { $shared - 1 }]]
  return [dict create relation [relation {*}$gates] depth [clock_cells [lrange $launch_pins 0 [expr { $shared - 1 }]]] split $split \
    launch_pin [lindex $launch_pins end] capture_pin [lindex $capture_pins end] parting_pin $parting_pin \
    launch [get_full_name [lindex $launch_pins end]] capture [get_full_name [lindex $capture_pins end]] \
    parting [get_full_name $parting_pin] launch_inverted $launch_inverted parting_inverted $parting_inverted \
    launch_cells [clock_cells $launch_pins] capture_cells [clock_cells $capture_pins]]
}

# launch latency (early), capture latency (late), reconvergence credit at the parting pin,
# and the skew that the hold check sees: capture less launch less the credit
proc clock_skew { split } {
  if { [dict get $split depth] == "port" } {
    return ""
  }
  set inverted [dict get $split launch_inverted]
  set launch [clock_arrival [dict get $split launch_pin] min $inverted]
  set capture [clock_arrival [dict get $split capture_pin] max $inverted]
  set parting [dict get $split parting_pin]
  set inverted [dict get $split parting_inverted]
  set credit [expr { [clock_arrival $parting max $inverted] - [clock_arrival $parting min $inverted] }]
  return [list $launch $capture $credit [expr { $capture - $launch - $credit }]]
}

# Hold-failing endpoints with extracted parasitics. Everything is taken from the path
# ends before any arrival is read, since reading one can free them.
set endpoints {}
set by_name [dict create]
foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0.0] {
  if { [$end slack] >= 0.0 } {
    continue
  }
  set pin [$end pin]
  set name [get_full_name $pin]
  if { [$pin is_top_level_port] } {
    set kind "output port"
    set unit ports
  } else {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set kind [pin_kind $inst [get_property $pin lib_pin_name]]
    set unit [unit_of [$inst getName]]
  }
  set hold_cells 0
  foreach path_pin [[$end path] pins] {
    if { [clock_cells [list $path_pin]] && [string match hold* [get_full_name [$path_pin instance]]] } {
      incr hold_cells
    }
  }
  lappend endpoints [dict create name $name kind $kind unit $unit \
    mode [expr { $kind == "scan input" ? "shift" : "func" }] \
    start [get_full_name [get_property $end startpoint]] slack [ps [$end slack]] \
    arrival [ps [$end data_arrival_time]] hold_time [ps [$end margin]] \
    check_latency [ps [$end target_clk_delay]] hold_cells $hold_cells \
    {*}[clock_split {*}[clock_paths $end]]]
  dict set by_name $name [expr { [llength $endpoints] - 1 }]
}

set index 0
foreach row $endpoints {
  set clock [clock_skew $row]
  if { $clock == "" } {
    dict set row skew ""
    dict set row data [dict get $row arrival]
  } else {
    lassign $clock launch capture credit skew
    set name [dict get $row name]
    # the capture latency read back must be the one that the check used
    if { abs($capture - [dict get $row check_latency]) > 0.01 } {
      utl::error FLW 961 "hold classes: capture latency at $name read back as $capture ps, the check used [dict get $row check_latency] ps"
    }
    dict set row skew $skew
    dict set row launch_latency $launch
    dict set row capture_latency $capture
    dict set row data [expr { [dict get $row arrival] - $launch }]
    # slack = data - skew - uncertainty - hold time, so what is left is the uncertainty
    dict set row rest [expr { [dict get $row data] - $skew - [dict get $row hold_time] - [dict get $row slack] }]
  }
  lset endpoints $index $row
  incr index
}
set register_pins [get_pins [lmap row $endpoints { if { [dict get $row unit] == "ports" } continue; dict get $row name }]]

# the same endpoints with the placement estimates that the hold repair saw
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
if { [llength $register_pins] > 0 } {
  set estimated {}
  foreach end [sta::find_timing_paths -path_delay min -to $register_pins -group_path_count 10000000 -endpoint_path_count 1] {
    lappend estimated [list [get_full_name [$end pin]] [ps [$end slack]] [clock_split {*}[clock_paths $end]]]
  }
  foreach item $estimated {
    lassign $item name slack split
    if { ![dict exists $by_name $name] } {
      continue
    }
    set index [dict get $by_name $name]
    set row [lindex $endpoints $index]
    set clock [clock_skew $split]
    dict set row estimated_slack $slack
    if { $clock != "" } {
      lassign $clock launch capture credit skew
      dict set row estimated_skew $skew
      dict set row estimated_launch_latency $launch
      dict set row estimated_capture_latency $capture
    }
    lset endpoints $index $row
  }
}

# The same clock pins with extracted parasitics and no derate. The difference from the
# timed skew is the derate share, which falls on the unshared clock paths alone.
read_spef -corner $corner $results/$spef
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set index 0
foreach row $endpoints {
  if { [dict get $row depth] != "port" } {
    set nominal [lindex [clock_skew $row] 3]
    dict set row nominal_skew $nominal
    dict set row derate_share [expr { [dict get $row skew] - $nominal }]
    lset endpoints $index $row
  }
  incr index
}

set fields {name kind unit mode start slack data skew derate_share nominal_skew launch_latency capture_latency
  hold_time rest depth split relation
  launch_cells capture_cells parting launch capture hold_cells estimated_slack estimated_skew
  estimated_launch_latency estimated_capture_latency}
set stream [open $reports/hold_endpoints_$tag.tsv w]
puts $stream [join $fields \t]
foreach row $endpoints {
  set line {}
  foreach field $fields {
    set value [expr { [dict exists $row $field] ? [dict get $row $field] : "" }]
    if { [string is double -strict $value] && ![string is integer -strict $value] } {
      set value [format %.2f $value]
    }
    lappend line $value
  }
  puts $stream [join $line \t]
}
close $stream

proc mean { rows field } {
  set values {}
  foreach row $rows {
    if { [dict exists $row $field] && [dict get $row $field] != "" } {
      lappend values [dict get $row $field]
    }
  }
  if { [llength $values] == 0 } {
    return "-"
  }
  return [format %.1f [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
}

proc worst { rows field } {
  set values [lmap row $rows { dict get $row $field }]
  return [expr { [llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-" }]
}

proc write_means { stream title rows field } {
  set groups [dict create]
  foreach row $rows {
    dict lappend groups [dict get $row $field] $row
  }
  puts $stream "\n$title"
  puts $stream [join [list $field endpoints "scan input" worst_slack mean_slack data skew derate_share \
    nominal_skew launch_latency capture_latency estimated_slack estimated_skew estimated_capture_latency \
    uncertainty_left] \t]
  foreach key [lsort -dictionary [dict keys $groups]] {
    set group [dict get $groups $key]
    set scan [llength [lsearch -all -exact [lmap row $group { dict get $row kind }] "scan input"]]
    puts $stream [join [list $key [llength $group] $scan [worst $group slack] [mean $group slack] \
      [mean $group data] [mean $group skew] [mean $group derate_share] [mean $group nominal_skew] \
      [mean $group launch_latency] [mean $group capture_latency] [mean $group estimated_slack] \
      [mean $group estimated_skew] [mean $group estimated_capture_latency] [mean $group rest]] \t]
  }
  if { [llength $rows] > 0 } {
    set scan [llength [lsearch -all -exact [lmap row $rows { dict get $row kind }] "scan input"]]
    puts $stream [join [list all [llength $rows] $scan [worst $rows slack] [mean $rows slack] \
      [mean $rows data] [mean $rows skew] [mean $rows derate_share] [mean $rows nominal_skew] \
      [mean $rows launch_latency] [mean $rows capture_latency] [mean $rows estimated_slack] \
      [mean $rows estimated_skew] [mean $rows estimated_capture_latency] [mean $rows rest]] \t]
  }
}

puts $summary "\n$corner_name ($corner), parasitics $spef: [llength $endpoints] hold-failing endpoints"
write_table $summary "failing endpoints by unit and kind, $corner_name" $endpoints unit kind \
  {{scan input} D {clock gate enable} {macro input} {output port} other}
write_table $summary "failing endpoints by kind and mode, $corner_name" $endpoints kind mode {func shift}
write_means $summary "by kind, $corner_name (ps)" $endpoints kind
write_means $summary "by depth at which the clock paths part, $corner_name (ps)" $endpoints depth
write_means $summary "by first cells below the parting point, $corner_name (ps)" $endpoints split
write_means $summary "by clock gates of launch and capture, $corner_name (ps)" $endpoints relation
write_means $summary "by unit, $corner_name (ps)" $endpoints unit
close $summary
puts [exec cat $reports/hold_classes_$tag.txt]
