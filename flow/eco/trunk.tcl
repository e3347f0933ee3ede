# Clock trunk ECO on the routed layout

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file delete $reports/6_eco_rerouted.txt
set_thread_count $::env(NUM_CORES)
source [file join $::env(CFR_ROOT) tools layout.tcl]
source [file join [file dirname [info script]] reroute_lib.tcl]

# Trunk pieces on Metal4 and Metal5 at the rule's width
# The router tapers a rule net to the default width for the last few microns before a pin, and the DEF
# marks those pieces TAPER. Dropping the keyword on the trunk's Metal4 and Metal5 wires lets the rule's
# width apply. Patches and vias keep theirs, because they only serve the pin access.
# A piece shorter than the rule's width only joins a via to the wire beside it. With the rule's
# half-width extension it would reach 0.2 um past both, closer to a macro or strap than the rule
# allows, so it is written with no extension.
proc untaper { source target keep } {
  set source_def [open $source]
  set target_def [open $target w]
  set trunk_width 0
  set trunk_spacing 0
  set trunk_net 0
  set untapered 0
  set slivers 0
  set patches 0
  set statement {}
  while { [gets $source_def line] >= 0 } {
    regexp {^\s*\+ LAYER Metal4 WIDTH (\d+) SPACING (\d+)} $line -> trunk_width trunk_spacing
    if { [regexp {^\s*- (\S+)} $line -> name] } {
      set trunk_net 0
    }
    if { [string first "NONDEFAULTRULE clock_trunk" $line] >= 0 && [lsearch -exact $keep [unescaped $name]] < 0 } {
      set trunk_net 1
    }
    if { $trunk_net
         && [regexp {^(\s*(?:\+ ROUTED|NEW) Metal[45]) TAPER \( ([-0-9]+) ([-0-9]+) \) \( ([-0-9*]+) ([-0-9*]+) \)(\s*;?\s*)$} \
               $line -> head x0 y0 x1 y1 tail] } {
      set length [expr { abs(($x1 eq "*" ? $x0 : $x1) - $x0) + abs(($y1 eq "*" ? $y0 : $y1) - $y0) }]
      if { $trunk_width == 0 } {
        error "No Metal4 width of the clock_trunk rule ahead of the nets"
      }
      if { $length < $trunk_width } {
        set line "$head ( $x0 $y0 0 ) ( $x1 $y1 0 )$tail"
        incr slivers
      } else {
        set line "$head ( $x0 $y0 ) ( $x1 $y1 )$tail"
      }
      incr untapered
    }
    if { !$trunk_net } {
      puts $target_def $line
      continue
    }
    lappend statement $line
    if { [regexp {;\s*$} $line] } {
      set filled [notch_fill $statement $trunk_width $trunk_spacing]
      incr patches [expr { [llength $filled] - [llength $statement] }]
      puts $target_def [join $filled "\n"]
      set statement {}
    }
  }
  close $source_def
  close $target_def
  puts "Trunk pieces untapered on Metal4 and Metal5: $untapered, $slivers of them shorter than the rule's width"
  puts "Notches between a trunk net's own wide pieces filled: $patches"
}

# Notches between wide pieces of one net
# Where the router tapped a pin one track beside its own trunk, the tap and the trunk both become
# wide, and the gap between them is narrower than the layer allows and has no other net in it. The
# gap is filled with a patch of the net's own metal over the length that the two pieces share.
proc notch_fill { statement width spacing } {
  set pieces {}
  foreach line $statement {
    if { ![regexp {(?:\+ ROUTED|NEW) (Metal[45]) \( ([-0-9]+) ([-0-9]+)( 0)? \) \( ([-0-9*]+) ([-0-9*]+)( 0)? \)} \
             $line -> layer x0 y0 ext0 x1 y1 ext1] || [string first TAPER $line] >= 0 } {
      continue
    }
    set x1 [expr { $x1 eq "*" ? $x0 : $x1 }]
    set y1 [expr { $y1 eq "*" ? $y0 : $y1 }]
    set half [expr { $width / 2 }]
    set extension [expr { $ext0 eq "" ? $half : 0 }]
    if { $y0 == $y1 } {
      lappend pieces [list $layer [expr { min($x0, $x1) - $extension }] [expr { $y0 - $half }] \
        [expr { max($x0, $x1) + $extension }] [expr { $y0 + $half }]]
    } else {
      lappend pieces [list $layer [expr { $x0 - $half }] [expr { min($y0, $y1) - $extension }] \
        [expr { $x0 + $half }] [expr { max($y0, $y1) + $extension }]]
    }
  }
  set patches {}
  set count [llength $pieces]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $pieces $i] layer ax0 ay0 ax1 ay1
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      lassign [lindex $pieces $j] other bx0 by0 bx1 by1
      if { $other ne $layer } {
        continue
      }
      set gap_x [expr { max($bx0 - $ax1, $ax0 - $bx1) }]
      set gap_y [expr { max($by0 - $ay1, $ay0 - $by1) }]
      if { $gap_x > 0 && $gap_x < $spacing && $gap_y < 0 } {
        set px0 [expr { min($ax1, $bx1) }]
        set px1 [expr { max($ax0, $bx0) }]
        set py0 [expr { max($ay0, $by0) }]
        set py1 [expr { min($ay1, $by1) }]
      } elseif { $gap_y > 0 && $gap_y < $spacing && $gap_x < 0 } {
        set px0 [expr { max($ax0, $bx0) }]
        set px1 [expr { min($ax1, $bx1) }]
        set py0 [expr { min($ay1, $by1) }]
        set py1 [expr { max($ay0, $by0) }]
      } else {
        continue
      }
      set key [list $layer $px0 $py0 $px1 $py1]
      if { [lsearch -exact $patches $key] < 0 } {
        lappend patches $key
      }
    }
  }
  if { $patches == {} } {
    return $statement
  }
  set last [lindex $statement end]
  set body [lrange $statement 0 end-1]
  regexp {^(.*?)(\s*;\s*)$} $last -> last_line ending
  if { [string trim $last_line] ne "" } {
    lappend body $last_line
  }
  foreach patch $patches {
    lassign $patch layer px0 py0 px1 py1
    lappend body "      NEW $layer ( $px0 $py0 ) RECT ( 0 0 [expr { $px1 - $px0 }] [expr { $py1 - $py0 }] )"
  }
  lset body end "[lindex $body end]$ending"
  return $body
}

# A violation between pieces of the trunk alone, such as a notch that two wide pieces of one net
# leave, has no signal net to move. Such a net keeps the router's tapers, and the trunk check then
# reports its tapered pieces. A session reads one layout, so the nets are written to a file and the
# stage runs again (make eco).
set keep_file $results/6_eco_keep_tapered.txt
set keep {}
if { [file exists $keep_file] } {
  set channel [open $keep_file]
  set keep [read -nonewline $channel]
  close $channel
  puts "Trunk nets kept tapered for violations among their own pieces: $keep"
}
untaper $results/6_final_pre_eco.def $results/6_eco_untapered.def $keep
eco_read_layout $results/6_eco_untapered.def

# Spacing against the wide pieces
lassign [eco_trunk_neighbours $reports/6_eco_untapered_drc.rpt] violations repair trunk_only
if { $trunk_only != {} } {
  set channel [open $keep_file w]
  puts $channel [lsort -unique [concat $keep $trunk_only]]
  close $channel
  error "Trunk violations with no signal net to move, on $trunk_only: written to $keep_file"
}
puts "Router violations with the trunk untapered: $violations"
puts "Signal nets routed again beside the trunk: [llength $repair] ($repair)"
eco_reroute $results/6_eco_untapered.def $repair $results/6_eco.def $reports 6_eco
