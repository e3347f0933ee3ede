# Buffer trees for the static test nets

source [file join [file dirname [info script]] plan.tcl]

# scan_en reaches every scan flop from one port. Left alone, the placer's repair buffers it as a deep
# chain, so a balanced tree is built here from the first rough placement and kept as built; the
# placement that follows moves its buffers with their loads.
proc split_by_place { iterms size } {
  if { [llength $iterms] <= $size } {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [plan_inst_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) > ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1 }]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [plan_inst_center [$iterm getInst]] $axis] $iterm]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set groups [expr { int(ceil(double([llength $sorted]) / $size)) }]
  set half [expr { int(ceil($groups / 2.0)) * $size }]
  return [concat [split_by_place [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}

proc build_buffer_tree { net_name fanout } {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set total [llength $loads]
  if { $total <= $fanout } {
    return
  }
  set level 0
  set buffers {}
  while { [llength $loads] > $fanout } {
    set master [[ord::get_db] findMaster [expr { $level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4" }]]
    set next {}
    foreach group [split_by_place $loads $fanout] {
      # Buffer and net take different names, since a netlist reader refuses a cell named like a wire.
      set index "${level}_[llength $buffers]"
      set buffer [odb::dbInst_create $block $master "${net_name}_buffer_${index}"]
      set branch [odb::dbNet_create $block "${net_name}_tree_${index}"]
      set sx 0.0
      set sy 0.0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
        lassign [plan_inst_center [$iterm getInst]] x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
      }
      set count [llength $group]
      $buffer setLocation [plan_dbu [expr { $sx / $count }]] [plan_dbu [expr { $sy / $count }]]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      lappend next [$buffer findITerm A]
      lappend buffers $buffer
    }
    set loads $next
    incr level
  }
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
  puts "Buffer tree on $net_name: $total loads, [llength $buffers] buffers in $level levels"
}

build_buffer_tree scan_en 8
build_buffer_tree test_mode 8
