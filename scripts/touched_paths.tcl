# Worst setup and hold path through each net that a metal-only change touches, in both modes
#
#   TOUCHED_NETS=LIST TOUCHED_NETLIST=NETLIST.v [TOUCHED_SPEF=DIR] sta -no_init -no_splash -exit scripts/touched_paths.tcl
#
# LIST holds one net a line, as the layout's DEF names it. TOUCHED_SPEF is a folder with one CORNER.spef
# for each corner, as the sign-off run writes them. TOUCHED_SDC, TOUCHED_TOP and CHECK_OUT have defaults below.

set root [file normalize [file join [file dirname [info script]] ..]]

set corners {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
}
set sessions {
  slow func  setup
  slow shift setup
  fast func  hold
  fast shift hold
}
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Net names, one a line. A line with more than one word fails the list.
proc read_names {path} {
  set names {}
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[llength [split $line " \t"]] > 1} {
      close $channel
      error "line $number of $path is no net name: $line"
    }
    if {$line ni $names} {
      lappend names $line
    }
  }
  close $channel
  return $names
}

set nets_file [setting TOUCHED_NETS ""]
set netlist [setting TOUCHED_NETLIST ""]
set spef [setting TOUCHED_SPEF ""]
set sdc [file normalize [setting TOUCHED_SDC [file join $root constraints cfr.sdc]]]
set top [setting TOUCHED_TOP cfr_top]
set out [file normalize [setting CHECK_OUT [file join $root build checks touched_paths]]]
set pdk [file join [setting PDK_ROOT /opt/pdk] ihp-sg13g2 libs.ref]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]

foreach {variable path} [list TOUCHED_NETS $nets_file TOUCHED_NETLIST $netlist] {
  if {$path eq "" || ![file isfile $path]} {
    puts "MISS $variable names no readable file ('$path')"
    puts "touched paths check: FAIL"
    exit 2
  }
}
set nets_file [file normalize $nets_file]
set netlist [file normalize $netlist]
if {$spef ne ""} {
  set spef [file normalize $spef]
}

# Driver: one timer session for each corner and mode
if {[setting TOUCHED_ROLE ""] eq ""} {
  if {[catch {read_names $nets_file} names]} {
    puts "MISS $names"
    puts "touched paths check: FAIL"
    exit 1
  }
  if {[llength $names] == 0} {
    puts "MISS $nets_file lists no net"
    puts "touched paths check: FAIL"
    exit 1
  }

  file mkdir $out
  set timer [setting STA sta]
  set failed 0
  set rows {}
  set design {}
  set faults [dict create]
  foreach {role mode check} $sessions {
    set corner [lindex $corners [expr {[lsearch -exact $corners $role] + 1}]]
    set log [file join $out "${role}_${mode}.log"]
    set report [file join $out "${role}_${mode}.tsv"]
    file delete $report
    set ::env(TOUCHED_ROLE) $role
    set ::env(TOUCHED_MODE) $mode
    set status [catch {exec $timer -no_init -no_splash -exit [info script] > $log 2>@1} message]
    set text [read [set channel [open $log]]]
    close $channel

    set summary ""
    foreach line [split $text "\n"] {
      if {[string match "SUMMARY *" $line] && [string is double -strict [lindex [split $line] 5]]} {
        set summary [split $line]
      } elseif {[string match "MISSING *" $line]} {
        dict set faults "net [string range $line 8 end] is not in the netlist" 1
      } elseif {[string match "UNANNOTATED *" $line]} {
        dict set faults "net [string range $line 12 end] has no parasitics in $corner.spef" 1
      } elseif {[string match "MISMATCH *" $line]} {
        set first [join [lrange [split $line] 2 end]]
        dict set faults "$corner.spef does not match the netlist ([lindex [split $line] 1] warnings, first: $first)" 1
      }
    }

    # Every listed net must come back exactly once with a slack or a reason
    set session_rows {}
    if {$summary ne "" && [file exists $report]} {
      set channel [open $report]
      set lines [lrange [split [string trimright [read $channel] "\n"] "\n"] 1 end]
      close $channel
      foreach line $lines {
        set fields [split $line "\t"]
        lassign $fields net - - - slack
        if {[llength $fields] != 8 || !($slack eq "-" || [string is double -strict $slack])} {
          set summary ""
          break
        }
        lappend session_rows $fields
      }
      if {[lsort [lmap row $session_rows {lindex $row 0}]] ne [lsort $names]} {
        set summary ""
      }
    }
    if {$summary eq "" || $status != 0} {
      puts "MISS $corner/$mode: the timer gave no result (log $log)"
      puts [join [lrange [split $text "\n"] end-15 end] "\n"]
      set failed 1
      continue
    }
    lappend rows {*}$session_rows
    lappend design [format "%s %s/%s %+.3f ns" $check $corner $mode [lindex $summary 5]]
  }
  unset ::env(TOUCHED_ROLE) ::env(TOUCHED_MODE)
  foreach fault [dict keys $faults] {
    puts "MISS $fault"
    set failed 1
  }

  # One table for the release record, net by net in list order
  set table [file join $out touched_paths.tsv]
  set channel [open $table w]
  puts $channel "net\tmode\tcorner\tcheck\tslack_ns\tstartpoint\tendpoint\tnote"
  foreach name $names {
    foreach row $rows {
      if {[lindex $row 0] eq $name} {
        puts $channel [join $row "\t"]
      }
    }
  }
  close $channel

  # Worst setup and hold of each net over both modes, and over all nets
  set lines {}
  set parasitics [expr {$spef eq "" ? "no parasitics" : "parasitics $spef"}]
  lappend lines "Touched nets of $netlist ([llength $names] nets, $parasitics)"
  lappend lines [format "  %-42s %9s %-6s %9s %-6s %s" net "setup ns" mode "hold ns" mode note]
  set worst [dict create]
  foreach name $names {
    set cells {}
    set notes [dict create]
    foreach check {setup hold} {
      set best {}
      foreach row $rows {
        lassign $row net mode corner kind slack start end note
        if {$net ne $name || $kind ne $check} {
          continue
        }
        if {$note ne ""} {
          dict lappend notes [expr {$note eq "clock" ? "clock net" : $note}] $mode
        }
        if {$slack eq "-"} {
          continue
        }
        if {$best eq "" || $slack < [lindex $best 0]} {
          set best [list $slack $mode]
        }
        if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
          dict set worst $check [list $slack $name $mode $corner $start $end $note]
        }
        if {$slack < 0} {
          puts [format "MISS %s %s/%s %s slack %.3f ns: %s -> %s" $name $corner $mode $check $slack $start $end]
          set failed 1
        }
      }
      if {$best eq ""} {
        lappend cells none ""
      } else {
        lappend cells [format %+.3f [lindex $best 0]] [lindex $best 1]
      }
    }
    set text {}
    dict for {note modes} $notes {
      set modes [lsort -unique $modes]
      lappend text [expr {[llength $modes] > 1 ? $note : "$note ($modes)"}]
    }
    lappend lines [string trimright [format "  %-42s %9s %-6s %9s %-6s %s" $name {*}$cells [join $text ", "]]]
  }
  foreach check {setup hold} {
    if {[dict exists $worst $check]} {
      lassign [dict get $worst $check] slack name mode corner start end note
      set via [expr {$note eq "clock" ? "clocked by" : "through"}]
      lappend lines [format "worst %s %+.3f ns %s %s (%s, %s): %s -> %s" $check $slack $via $name $corner $mode $start $end]
    } else {
      lappend lines "worst $check: no timed path through any touched net"
    }
  }

  lappend lines "worst of the whole design: [join $design {, }]"

  set channel [open [file join $out summary.txt] w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  puts "Reports: $out"
  if {$failed} {
    puts "touched paths check: FAIL"
    exit 1
  }
  puts "touched paths check: PASS"
  exit 0
}

# Worker: one corner and one mode
set role $::env(TOUCHED_ROLE)
set mode $::env(TOUCHED_MODE)
set corner [lindex $corners [expr {[lsearch -exact $corners $role] + 1}]]
set sram_corner [lindex $corners [expr {[lsearch -exact $corners $role] + 2}]]
set check [lindex $sessions [expr {[lsearch -exact $sessions $role] + 2}]]
set side [expr {$check eq "setup" ? "max" : "min"}]
set names [read_names $nets_file]

# The cells come from the layout flow's platform, as the flow and sign-off read them. The kit's
# libs.ref holds a later revision whose delays differ (0.11 ns less setup slack on one register
# path at the slow corner), so its slacks would not match the sign-off reports.
read_liberty [file join $platform lib sg13g2_stdcell_${corner}.lib]
foreach macro $macros {
  read_liberty [file join $pdk sg13g2_sram lib ${macro}_${sram_corner}.lib]
}
read_verilog $netlist
link_design $top

# A SPEF of another layout reads with warnings only, and its nets would be timed with the wrong
# wires or none, so every warning of the reader fails the session. The reader's messages are taken
# by hand, because with_output_to_variable would also swallow a failed read.
set parasitics none
if {$spef ne ""} {
  sta::redirect_string_begin
  set status [catch {read_spef [file join $spef ${corner}.spef]} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    error $message
  }
  set warnings [lsearch -all -inline [split $text "\n"] "Warning*"]
  if {[llength $warnings]} {
    puts "MISMATCH [llength $warnings] [lindex $warnings 0]"
  }
  set parasitics spef
}

# The constraints see the built tree, as in sign-off
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
set sdc_mode $mode
cd $root
source $sdc
set_propagated_clock [all_clocks]

# Drivers that the SPEF leaves without parasitics
set unannotated [dict create]
if {$parasitics eq "spef"} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  foreach line [split $text "\n"] {
    if {[string match " *" $line]} {
      dict set unannotated [string trim $line] 1
    }
  }
}

# The list gives DEF names. In the netlist a bus-like name is an escaped identifier, and a plain
# get_nets pattern would read its brackets as a character class, so the escaped pattern goes first.
proc find_net {name} {
  foreach pattern [list [string map {[ \\[ ] \\]} $name] $name] {
    foreach net [get_nets -quiet $pattern] {
      if {[string map {\\ ""} [get_full_name $net]] eq $name} {
        return $net
      }
    }
  }
  return ""
}

# Sink pins of a clock net, through the buffers, inverters and gates of the tree below it
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen [list [get_full_name $net]]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
      set tree 0
      foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set tree 1
          set next [get_nets -quiet -of_objects $output]
          if {[llength $next] && [get_full_name $next] ni $seen} {
            lappend seen [get_full_name $next]
            lappend pending $next
          }
        }
      }
      if {!$tree} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# The worst path of one search as {slack startpoint endpoint}. Each search frees the paths of the
# one before, so the values are taken out at once and no path object is kept.
proc worst_path {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0 0]} {
      set worst [list [list [format %.4f $slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]]
    }
  }
  return $worst
}

set report [file join $out "${role}_${mode}.tsv"]
set channel [open $report w]
puts $channel "net\tmode\tcorner\tcheck\tslack_ns\tstartpoint\tendpoint\tnote"
set missing 0
set timed 0
foreach name $names {
  set net [find_net $name]
  if {$net eq ""} {
    puts "MISSING $name"
    puts $channel [join [list $name $mode $corner $check - - - "not in netlist"] "\t"]
    incr missing
    continue
  }

  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  foreach driver [concat [get_pins -quiet -of_objects $net -filter "direction == output"] $ports] {
    if {[dict exists $unannotated [get_full_name $driver]]} {
      puts "UNANNOTATED $name"
    }
  }

  # A clock net carries no data path. It is timed by the paths that its registers and macros launch
  # or capture, since their clock arrival moves with its load.
  set clock 0
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      set clock 1
      break
    }
  }
  set found {}
  if {$clock} {
    set sinks [clock_sinks $net]
    if {[llength $sinks]} {
      set instances [lsort -unique [lmap pin $sinks {$pin instance}]]
      lappend found {*}[worst_path -from $sinks -path_delay $side]
      lappend found {*}[worst_path -to $instances -path_delay $side]
    }
    set note clock
  } else {
    lappend found {*}[worst_path -through $net -path_delay $side]
    set note ""
  }

  if {![llength $found]} {
    set values [lsort -unique [lmap pin $pins {sta::pin_sim_logic_value $pin}]]
    if {[llength $values] == 1 && $values in {0 1}} {
      set note "constant $values"
    } else {
      set note "no timed path"
    }
    puts $channel [join [list $name $mode $corner $check - - - $note] "\t"]
    continue
  }
  incr timed
  lassign [lindex [lsort -real -index 0 $found] 0] slack start end
  puts $channel [join [list $name $mode $corner $check $slack $start $end $note] "\t"]
}
close $channel

puts "SUMMARY [llength $names] $timed $missing $parasitics [format %.4f [worst_slack -$side]]"
