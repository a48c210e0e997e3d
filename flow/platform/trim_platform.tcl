#!/usr/bin/env tclsh

if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr "usage: tclsh trim_platform.tcl OUTPUT_DIR \[KIT_DIR\]"
  exit 2
}
set output [file normalize [lindex $argv 0]]
if {[llength $argv] == 2} {
  set kit [file normalize [lindex $argv 1]]
} elseif {[info exists env(FLOW_HOME)]} {
  set kit [file normalize $env(FLOW_HOME)/platforms/asap7]
} else {
  puts stderr "error: FLOW_HOME is not set and no kit folder was given"
  exit 2
}
if {![file isdirectory $kit]} {
  puts stderr "error: no kit folder at $kit"
  exit 2
}

# the layers above M7: M8 and M9 with their cuts, and the pad stack that sits on M9
set removed_metals {M8 M9 Pad}
set removed_cuts {V7 V8 V9}
set removed_layers [concat $removed_metals $removed_cuts]
set removed_pattern {\m(M8|M9|V7|V8|V9|Pad)\M}

proc fail {message} {
  puts stderr "error: $message"
  exit 1
}

proc read_bytes {path} {
  set channel [open $path r]
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel
  return $text
}

proc write_bytes {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  fconfigure $channel -translation binary
  puts -nonewline $channel $text
  close $channel
}

proc report {file what} {
  puts "removed from $file: $what"
}

# a line that matches is removed; each pattern must match at least once
proc drop_lines {file text patterns} {
  set lines [split $text "\n"]
  foreach pattern $patterns {
    set kept {}
    set count 0
    foreach line $lines {
      if {[regexp -- $pattern $line]} {
        incr count
        report $file [string trimright $line "\r"]
      } else {
        lappend kept $line
      }
    }
    if {$count == 0} {
      fail "$file: nothing matches '$pattern'"
    }
    set lines $kept
  }
  return [join $lines "\n"]
}

# a block runs from a line matching its opening pattern to the first line matching its closing
# pattern; the blank lines after it go with it
proc drop_block {file text open_pattern close_pattern} {
  set lines [split $text "\n"]
  set first -1
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[regexp -- $open_pattern [lindex $lines $i]]} {
      if {$first >= 0} {
        fail "$file: '$open_pattern' matches twice"
      }
      set first $i
    }
  }
  if {$first < 0} {
    fail "$file: nothing matches '$open_pattern'"
  }
  set last -1
  for {set i $first} {$i < [llength $lines]} {incr i} {
    if {[regexp -- $close_pattern [lindex $lines $i]]} {
      set last $i
      break
    }
  }
  if {$last < 0} {
    fail "$file: block '$open_pattern' has no end"
  }
  while {$last + 1 < [llength $lines] && [string trim [lindex $lines [expr {$last + 1}]]] eq ""} {
    incr last
  }
  report $file "[string trimright [lindex $lines $first] "\r"] ([expr {$last - $first + 1}] lines)"
  return [join [lreplace $lines $first $last] "\n"]
}

proc cut_string {file text piece} {
  set count 0
  set start 0
  while {[set start [string first $piece $text $start]] >= 0} {
    incr count
    incr start [string length $piece]
  }
  if {$count == 0} {
    fail "$file: '$piece' not found"
  }
  report $file "$piece (x$count)"
  return [string map [list $piece ""] $text]
}

proc require_clean {file text pattern} {
  if {[regexp -line -- $pattern $text line]} {
    fail "$file: still refers to a removed layer: $line"
  }
}

array set trimmed {}

# technology LEF
set name lef/asap7_tech_1x_201209.lef
set text [read_bytes $kit/$name]
foreach layer $removed_layers {
  set text [drop_block $name $text "^LAYER $layer\\s*\$" "^END $layer\\s*\$"]
}
set expected_vias {VIA VIA9Pad VIA VIA89 VIA VIA78 VIARULE Pad_M9 VIARULE M9_M8 VIARULE M8_M7}
set found_vias {}
set current {}
foreach line [split $text "\n"] {
  if {[regexp {^(VIA|VIARULE)\s+(\S+)} $line -> kind via]} {
    set current [list $kind $via]
  }
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed_layers} {
    if {[lsearch -exact $found_vias $current] < 0} {
      lappend found_vias $current
    }
  }
}
if {[lsort [concat {*}$found_vias]] ne [lsort $expected_vias]} {
  fail "$name: vias on removed layers are {$found_vias}, expected {$expected_vias}"
}
foreach {kind via} $expected_vias {
  set text [drop_block $name $text "^$kind $via\\M" "^END $via\\s*\$"]
}
require_clean $name $text $removed_pattern
set trimmed($name) $text

# parasitic estimates
set name setRC.tcl
set text [read_bytes $kit/$name]
set text [drop_lines $name $text {{^set_layer_rc -via V7\s} {^set_layer_rc -via V8\s}}]
require_clean $name $text $removed_pattern
set trimmed($name) $text

# routing tracks
set name openRoad/make_tracks.tcl
set text [read_bytes $kit/$name]
set text [drop_lines $name $text {{^make_tracks Pad\s} {^make_tracks M9\s} {^make_tracks M8\s}}]
require_clean $name $text $removed_pattern
set trimmed($name) $text

# klayout technology: layer map, connectivity and symbols
set name KLayout/asap7.lyt
set text [read_bytes $kit/$name]
foreach piece {
  {'M8 : 80/0';} {'M8.LABEL : 80/2';} {'M8.PIN : 80/251';}
  {'M9 : 90/0';} {'M9.LABEL : 90/2';} {'M9.PIN : 90/251';}
  {'V7 : 75/0';} {'V8 : 85/0';} {'V9 : 95/0';}
} {
  set text [cut_string $name $text $piece]
}
set text [drop_lines $name $text {
  {^\s*<connection>M7,V7,M8</connection>\s*$}
  {^\s*<connection>M8,V8,M9</connection>\s*$}
  {^\s*<connection>M9,V9,Pad</connection>\s*$}
  {^\s*<symbols>V7='75/0'</symbols>\s*$}
  {^\s*<symbols>M8='80/0'</symbols>\s*$}
  {^\s*<symbols>V8='85/0'</symbols>\s*$}
  {^\s*<symbols>M9='90/0'</symbols>\s*$}
  {^\s*<symbols>V9='95/0'</symbols>\s*$}
}]
require_clean $name $text $removed_pattern
set trimmed($name) $text

# klayout layer properties (GDS layers 75 to 95 carry V7 to V9)
set name KLayout/asap7.lyp
set lines [split [read_bytes $kit/$name] "\n"]
set kept {}
set block {}
set inside 0
array set dropped {}
foreach line $lines {
  if {[regexp {^ <properties>\s*$} $line]} {
    set inside 1
    set block {}
  }
  if {$inside} {
    lappend block $line
    if {[regexp {^ </properties>\s*$} $line]} {
      set inside 0
      set source ""
      regexp {<source>(\d+)/} [join $block "\n"] -> source
      if {$source in {75 80 85 90 95}} {
        regexp {<name>([^<]*)</name>} [join $block "\n"] -> label
        report $name [regsub -all {\s+} $label " "]
        incr dropped($source)
      } else {
        lappend kept {*}$block
      }
    }
  } else {
    lappend kept $line
  }
}
foreach source {75 80 85 90 95} {
  if {![info exists dropped($source)]} {
    fail "$name: no properties for GDS layer $source"
  }
}
set text [join $kept "\n"]
require_clean $name $text $removed_pattern
set trimmed($name) $text

# klayout drc deck (CRLF lines)
set name drc/asap7.lydrc
set text [read_bytes $kit/$name]
set text [drop_lines $name $text {
  {^v7 = input\(75, 0\)\r?$} {^m8 = input\(80, 0\)\r?$} {^v8 = input\(85, 0\)\r?$}
  {^m9 = input\(90, 0\)\r?$} {^v9 = input\(95, 0\)\r?$} {^pad = input\(96, 0\)\r?$}
}]
foreach section {V7 M8 M9 V8 V9} {
  set text [drop_block $name $text "^###\\s+$section\\r?\$" {^\r?$}]
}
set text [cut_string $name $text { :v7, :m8, :v8, :m9, :v9,}]
require_clean $name $text $removed_pattern
require_clean $name $text {\m(m8|m9|v7|v8|v9|pad)\M}
set trimmed($name) $text

# openrcx rules: levels 8 to 10 are M8, M9 and Pad
set name rcx_patterns.rules
set top_level 7
set lines [split [read_bytes $kit/$name] "\n"]
if {[lsearch -regexp $lines {^LayerCount 10\s*$}] < 0} {
  fail "$name: expected LayerCount 10"
}
set kept {}
set keep 1
array unset tables
foreach line $lines {
  if {[regexp {^Metal (\d+) (.*)$} $line -> level rest]} {
    set rest [string trim $rest]
    set keep 1
    if {$level > $top_level} {
      set keep 0
      incr tables(level,$level)
    } elseif {[regexp {UNDER (\d+)$} $rest -> above] && $above > $top_level} {
      set keep 0
      incr tables(under,$above)
    } elseif {$level == $top_level && $rest in {UNDER DIAGUNDER OVERUNDER}} {
      # the top level is read with its resistance and OVER tables alone
      set keep 0
      incr tables(top,$rest)
    }
  } elseif {[regexp {^END DensityModel} $line]} {
    set keep 1
  }
  if {$keep} {
    lappend kept $line
  }
}
foreach key {level,8 level,9 level,10 under,8 under,9 under,10 top,UNDER top,DIAGUNDER top,OVERUNDER} {
  if {![info exists tables($key)]} {
    fail "$name: no tables for $key"
  }
  lassign [split $key ,] kind which
  switch $kind {
    level {report $name "all $tables($key) tables of level $which"}
    under {report $name "$tables($key) tables of lower levels under level $which"}
    top {report $name "level $top_level $which header"}
  }
}
set index [lsearch -regexp $kept {^LayerCount 10\s*$}]
set kept [lreplace $kept $index $index [regsub {10} [lindex $kept $index] $top_level]]
report $name "LayerCount 10, now $top_level"
set text [join $kept "\n"]
if {[regexp -line {^Metal (8|9|10) |UNDER (8|9|10)\s*$} $text line]} {
  fail "$name: still refers to a removed level: $line"
}
set trimmed($name) $text

# librelane settings shipped in the platform
set name openlane/config.tcl
set text [read_bytes $kit/$name]
foreach entry {V7 V8 V9 M8 M9} {
  set count [regsub -all "(,\\\\\n\[ \t\]*$entry \[^,\"\n\]*)(?=\[,\"\])" $text "" text]
  if {$count != 1} {
    fail "$name: entry $entry found $count times"
  }
  report $name "$entry entry"
}
require_clean $name $text $removed_pattern
set trimmed($name) $text

# the platform settings already stop at M7; a kit that changes them must be looked at
set config [read_bytes $kit/config.mk]
if {![regexp -line {^export MAX_ROUTING_LAYER\s+\?=\s+M7\s*$} $config]} {
  fail "config.mk: MAX_ROUTING_LAYER is no longer M7"
}
if {![regexp -line {^\s*export PDN_TCL \?= \$\(PLATFORM_DIR\)/openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl\s*$} $config]} {
  fail "config.mk: the default power grid is no longer M1-M2-M5-M6"
}
puts "config.mk, fastroute.tcl and the power grid scripts name no removed layer: linked unchanged"

# run-time folder: trimmed files written, all else linked to the kit
proc needs_folder {relative} {
  foreach name [array names ::trimmed] {
    if {[string first "$relative/" "$name"] == 0} {
      return 1
    }
  }
  return 0
}

proc populate {kit output relative} {
  set source [file join $kit $relative]
  set entries [lsort [concat [glob -nocomplain -tails -directory $source *] \
                             [glob -nocomplain -tails -types hidden -directory $source *]]]
  foreach entry $entries {
    if {$entry in {. ..}} {
      continue
    }
    set path [expr {$relative eq "" ? $entry : "$relative/$entry"}]
    if {[info exists ::trimmed($path)]} {
      write_bytes [file join $output $path] $::trimmed($path)
    } elseif {[file isdirectory [file join $kit $path]] && [needs_folder $path]} {
      file mkdir [file join $output $path]
      populate $kit $output $path
    } else {
      file link -symbolic [file join $output $path] [file join $kit $path]
    }
  }
}

set partial $output.partial
file delete -force $partial
file mkdir $partial
populate $kit $partial ""
foreach name [array names trimmed] {
  if {![file isfile $partial/$name] || [file type $partial/$name] ne "file"} {
    fail "$name was not written"
  }
}

# nothing else in the kit may name a removed layer
set scanned 0
foreach path [split [exec find -L $partial -type f -not -path */lib/* -not -path */gds/* -not -name *.gz] "\n"] {
  set text [read_bytes $path]
  if {[string first "\0" $text] >= 0} {
    continue
  }
  incr scanned
  set relative [string range $path [string length $partial/] end]
  if {$relative eq "rcx_patterns.rules"} {
    continue
  }
  require_clean $relative $text $removed_pattern
}
puts "checked $scanned text files of the trimmed platform for removed layers"

file delete -force $output
file rename $partial $output
puts "seven-metal platform written to $output"
