#!/bin/sh
# usage: tests/check_platform_layers.sh [TRIMMED_TECH_LEF [KIT_TECH_LEF]]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
CHECK_LEF=${1:-$root/build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef}
KIT_LEF=${2:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef/asap7_tech_1x_201209.lef}
export CHECK_LEF KIT_LEF
for lef in "$CHECK_LEF" "$KIT_LEF"; do
  [ -f "$lef" ] || { echo "FAIL: no file $lef"; exit 1; }
done

script=$(mktemp --suffix=.tcl)
trap 'rm -f "$script"' EXIT
cat >"$script" <<'EOF'
proc blocks {path} {
  set channel [open $path r]
  set result [dict create]
  set order {}
  set name ""
  while {[gets $channel line] >= 0} {
    if {$name eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind word]} {
      set name "$kind $word"
      set end $word
      set body {}
      lappend order $name
    }
    if {$name ne ""} {
      lappend body $line
      if {[regexp "^END $end\\s*\$" $line]} {
        dict set result $name [join $body "\n"]
        set name ""
      }
    }
  }
  close $channel
  return [list $order $result]
}

set failures 0
proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL: $message"
    incr ::failures
  }
}

read_lef $env(CHECK_LEF)
set tech [[ord::get_db] getTech]
set layers {}
set routing {}
foreach layer [$tech getLayers] {
  lappend layers [$layer getName]
  if {[$layer getRoutingLevel] > 0} {
    lappend routing [$layer getName]
  }
}
check {$routing eq {M1 M2 M3 M4 M5 M6 M7}} "routing layers are {$routing}"
check {[lindex $layers end] eq "M7"} "layers above M7: [lrange $layers [expr {[lsearch $layers M7] + 1}] end]"

lassign [blocks $env(CHECK_LEF)] trimmed_order trimmed
lassign [blocks $env(KIT_LEF)] kit_order kit
set below [lrange [lsearch -all -inline $kit_order "LAYER *"] 0 [lsearch $kit_order "LAYER M7"]]
foreach name $below {
  check {[dict exists $trimmed $name] && [dict get $trimmed $name] eq [dict get $kit $name]} "$name differs from the kit"
}
foreach name $trimmed_order {
  check {[dict exists $kit $name] && [dict get $trimmed $name] eq [dict get $kit $name]} "$name differs from the kit"
}
puts "[llength $below] layers up to M7 compared with the kit, [llength $trimmed_order] blocks in all"
if {$failures > 0} {
  puts "FAIL: $failures problems in $env(CHECK_LEF)"
  exit 1
}
puts "PASS: $env(CHECK_LEF) stops at M7"
EOF
openroad -no_init -no_splash -exit "$script"
