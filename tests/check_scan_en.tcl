# The window around a rising edge of clk or reg_clk at its pin in which scan_en must not
# change, measured on the routed block at one corner with the corner's own Liberty and
# SPEF and the constraints of tests/check_scan_en.sdc (scan_en changes at an edge of
# either clock, each endpoint timed against its own clock).
#
# For every endpoint that scan_en reaches (scan flops' SE pins, clock gates' test
# enables, macro enables and whatever else lies in its cone), setup gives
#   before = period - setup slack = latest arrival + setup time + uncertainty - capture clock insertion
# (a change must come at least this long before an edge at the pin) and hold gives
#   after = - hold slack = capture clock insertion + hold time + uncertainty - earliest arrival
# (a change must come at least this long after an edge at the pin). The check fails when
# either passes CHECK_SCAN_EN_BEFORE or CHECK_SCAN_EN_AFTER (ns, the integration notes'
# window), when a kind of endpoint (SE pins, clock gates, macros) is not reached, or when
# a path is unconstrained. One corner a session, since several loaded at once mix delays.
set corner $::env(CHECK_SCAN_EN_CORNER)
set platform $::env(PLATFORM_DIR)
set database $::env(CHECK_SCAN_EN_DB)
set spef $::env(CHECK_SCAN_EN_SPEF)
set sdc $::env(CHECK_SCAN_EN_SDC)
set before_limit $::env(CHECK_SCAN_EN_BEFORE)
set after_limit $::env(CHECK_SCAN_EN_AFTER)

foreach path [list $database $spef $sdc] {
  if { ![file readable $path] } {
    puts "check_scan_en: FAIL cannot read $path"
    exit 1
  }
}
foreach value [list $before_limit $after_limit] {
  if { ![string is double -strict $value] } {
    puts "check_scan_en: FAIL limit '$value' is not a number"
    exit 1
  }
}

set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib*]]
set libraries [lsearch -all -inline -regexp $libraries {_(LVT|SLVT)_}]
if { [llength $libraries] == 0 } {
  puts "check_scan_en: FAIL no $corner libraries in $platform/lib/NLDM"
  exit 1
}
foreach lib [concat $libraries [list $platform/lib/NLDM/fakeram7_128x64.lib $platform/lib/NLDM/fakeram_256x128.lib]] {
  read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc ns { seconds } {
  return [expr { $seconds * 1e9 }]
}

# the kind of an endpoint pin
proc endpoint_kind { pin } {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_property $pin lib_pin_name]
  if { [string match fakeram* $cell] } {
    return macro
  }
  if { [string match ICG* $cell] } {
    return gate
  }
  if { $port == "SE" } {
    return se
  }
  return other
}

set failed 0
set counts [dict create]
set rows {}
foreach clock {clk reg_clk} {
  set period [expr { [get_property [get_clocks $clock] period] / 1000.0 }]
  foreach kind {max min} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $kind -group_path_count 1000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set worst ""
    set worst_pin ""
    set arrivals {}
    set insertions {}
    set number 0
    foreach end $ends {
      if { [get_property [$end target_clk] full_name] != $clock } {
        continue
      }
      if { [$end is_unconstrained] } {
        puts "check_scan_en: FAIL unconstrained path to [get_full_name [$end pin]]"
        incr failed
        continue
      }
      incr number
      set pin [$end pin]
      set slack [ns [$end slack]]
      lappend arrivals [ns [$end data_arrival_time]]
      lappend insertions [ns [$end target_clk_delay]]
      if { $kind == "max" } {
        dict incr counts "$clock [endpoint_kind $pin]"
      }
      if { $worst == "" || $slack < $worst } {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    if { $number == 0 } {
      puts "check_scan_en: FAIL no $kind path from scan_en to a $clock endpoint"
      incr failed
      continue
    }
    set arrivals [lsort -real $arrivals]
    set insertions [lsort -real $insertions]
    if { $kind == "max" } {
      set value [expr { $period - $worst }]
      set limit $before_limit
      set name before
    } else {
      set value [expr { -$worst }]
      set limit $after_limit
      set name after
    }
    puts [format "check_scan_en: %s %s %s %.3f ns (limit %.3f) at %s; %d endpoints, arrival %.3f to %.3f ns, capture clock insertion %.3f to %.3f ns" \
            $corner $clock $name $value $limit $worst_pin $number [lindex $arrivals 0] [lindex $arrivals end] \
            [lindex $insertions 0] [lindex $insertions end]]
    if { $value > $limit } {
      puts [format "check_scan_en: FAIL %s %s %s %.3f ns passes %.3f ns" $corner $clock $name $value $limit]
      incr failed
    }
  }
}

foreach key [lsort [dict keys $counts]] {
  puts "check_scan_en: $corner endpoints $key [dict get $counts $key]"
}
foreach key {"clk se" "clk gate" "clk macro" "reg_clk se"} {
  if { ![dict exists $counts $key] } {
    puts "check_scan_en: FAIL scan_en reaches no '$key' endpoint"
    incr failed
  }
}

if { $failed > 0 } {
  puts "check_scan_en: FAIL $corner $failed problems"
  exit 1
}
puts "check_scan_en: $corner pass"
