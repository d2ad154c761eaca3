# Scan chains stitched again on the clock tree

# The chains from global placement link flops on different gated branches.
# Hold on such a link loses the tree's derate on every buffer below the
# branch point, and more where the capture branch is clocked later. Here
# the flops of one clock are taken in a walk of the tree from its port, so
# that a link leaves its leaf net, its clock gate or its trunk only where
# the walk does. The walk takes the branches below each net latest first,
# and among those whose arrival lies within the tolerance of the latest one
# left, the nearest. Inside each clock gate's run of flops the order is then
# shortened by reversing segments, since any two flops below one gate share
# enough of the tree. The scan ports and the scan_out gates stay.

proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin == "SI" || ($pin == "B" && [string match scan_out_gate_* [$inst getName]])} {
      lappend sinks $iterm
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set sinks [concat $sinks [scan_sinks [[$inst findITerm Y] getNet]]]
    }
  }
  return $sinks
}

proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Counts the links whose capture is clocked more than the tolerance after
# their launch, and the worst of them
proc late_links {order tolerance} {
  set count 0
  set worst 0.0
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    set skew [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
    if {$skew > $tolerance} {
      incr count
    }
    set worst [expr {max($worst, $skew)}]
  }
  return [list $count [format %.1f $worst]]
}

# A branch of the clock tree is {branch latest x y children}, a flop on a
# chain {flop arrival x y inst}. Buffers, inverters and clock gates lead on.
proc clock_branch {net chained} {
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[dict exists $chained [$inst getName]]} {
      lappend children [list flop [clock_arrival $inst] [centre $inst x] [centre $inst y] $inst]
      continue
    }
    if {[$master findMTerm GCLK] != "NULL"} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      set output [$inst findITerm Y]
    } else {
      continue
    }
    if {[$output getNet] != "NULL"} {
      set branch [clock_branch [$output getNet] $chained]
      if {[llength [lindex $branch 4]] > 0} {
        lappend children $branch
      }
    }
  }
  if {[llength $children] == 0} {
    return {branch 0 0 0 {}}
  }
  set latest [tcl::mathfunc::max {*}[lmap child $children { lindex $child 1 }]]
  set x 0.0
  set y 0.0
  foreach child $children {
    set x [expr {$x + [lindex $child 2]}]
    set y [expr {$y + [lindex $child 3]}]
  }
  set count [llength $children]
  return [list branch $latest [expr {$x / $count}] [expr {$y / $count}] $children]
}

# Returns the flops below the branches in walk order, and where it ended
proc walk_branches {children position tolerance} {
  set order {}
  set children [lsort -real -decreasing -index 1 $children]
  while {[llength $children] > 0} {
    set floor [expr {[lindex $children 0 1] - $tolerance}]
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $children] && [lindex $children $i 1] >= $floor} {incr i} {
      set d [distance $position [lrange [lindex $children $i] 2 3]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set child [lindex $children $best]
    set children [lreplace $children $best $best]
    if {[lindex $child 0] == "flop"} {
      lappend order [lindex $child 4]
      set position [lrange $child 2 3]
    } else {
      lassign [walk_branches [lindex $child 4] $position $tolerance] flops position
      set order [concat $order $flops]
    }
  }
  return [list $order $position]
}

proc leaf_changes {order} {
  set count 0
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    if {[[$launch findITerm CLK] getNet] != [[$capture findITerm CLK] getNet]} {
      incr count
    }
  }
  return $count
}

# The net at a flop's SE pin, where only buffers lie between it and scan_en
proc enable_branch {flop} {
  set net [[$flop findITerm SE] getNet]
  set branch $net
  while {[$net getName] != "scan_en"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return [[ord::get_db_block] findNet scan_en]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $branch
}

# The clock gate above a flop, or its leaf net where no gate lies above
proc gate_key {flop} {
  set net [[$flop findITerm CLK] getNet]
  set leaf $net
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return [$leaf getName]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] != "NULL"} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input == "NULL"} {
      return [$leaf getName]
    }
    set net [$input getNet]
  }
  return [$leaf getName]
}

# Reverses segments of one run of flops while that shortens its wire. The
# run's first and last flop stay where they are.
proc shorten_run {run} {
  set points [lmap inst $run { list [centre $inst x] [centre $inst y] }]
  set count [llength $run]
  for {set pass 0} {$pass < 4} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set a [lindex $points $i]
      set b [lindex $points [expr {$i + 1}]]
      set ab [distance $a $b]
      for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
        set c [lindex $points $j]
        set d [lindex $points [expr {$j + 1}]]
        if {[distance $a $c] + [distance $b $d] < $ab + [distance $c $d]} {
          set first [expr {$i + 1}]
          set points [concat [lrange $points 0 $i] [lreverse [lrange $points $first $j]] [lrange $points [expr {$j + 1}] end]]
          set run [concat [lrange $run 0 $i] [lreverse [lrange $run $first $j]] [lrange $run [expr {$j + 1}] end]]
          set b [lindex $points $first]
          set ab [distance $a $b]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $run
}

proc shorten_runs {order} {
  set result {}
  set run {}
  set key ""
  foreach inst $order {
    set next [gate_key $inst]
    if {$next != $key && [llength $run] > 0} {
      set result [concat $result [shorten_run $run]]
      set run {}
    }
    set key $next
    lappend run $inst
  }
  return [concat $result [shorten_run $run]]
}

proc restitch_chains {clock indices chain_file tolerance} {
  set block [ord::get_db_block]

  # present chains
  set heads {}
  set old_order {}
  foreach index $indices {
    set net [port_net "scan_in\[$index\]"]
    while 1 {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        utl::error FLW 70 "chain $index forks or breaks after [llength $old_order] flops"
      }
      set inst [[lindex $sinks 0] getInst]
      if {![dict exists $heads $index]} {
        dict set heads $index [[lindex $sinks 0] getNet]
      }
      if {[string match scan_out_gate_* [$inst getName]]} {
        break
      }
      lappend old_order $inst
      set net [output_net $inst QN]
    }
  }

  # walk of the tree
  set chained {}
  foreach inst $old_order {
    if {[clock_port [$inst findITerm CLK]] != $clock} {
      utl::error FLW 71 "[$inst getName] on a chain of $clock is clocked from elsewhere"
    }
    dict set chained [$inst getName] 1
  }
  set tree [clock_branch [port_net $clock] $chained]
  set port_box [[$block findBTerm "scan_in\[[lindex $indices 0]\]"] getBBox]
  set position [list [$port_box xMin] [$port_box yMin]]
  lassign [walk_branches [lindex $tree 4] $position $tolerance] new_order
  set new_order [shorten_runs $new_order]
  if {[llength $new_order] != [llength $old_order]} {
    utl::error FLW 74 "the walk of the $clock tree finds [llength $new_order] of [llength $old_order] chained flops"
  }
  lassign [late_links $old_order $tolerance] old_late old_worst
  lassign [late_links $new_order $tolerance] new_late new_worst
  utl::info FLW 72 "$clock: links between leaf nets [leaf_changes $old_order] before, [leaf_changes $new_order] after"
  utl::info FLW 75 "$clock: links clocked late by over $tolerance ps $old_late before (worst $old_worst ps),\
    $new_late after (worst $new_worst ps)"

  # Every scan input is freed first. A buffer that fed only scan inputs is
  # left without loads, and goes.
  set buffers {}
  foreach inst $old_order {
    set scan_in [$inst findITerm SI]
    set driver [[$scan_in getNet] getFirstOutput]
    $scan_in disconnect
    if {$driver != "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      lappend buffers [$driver getInst]
    }
  }
  while {[llength $buffers] > 0} {
    set buffer [lindex $buffers 0]
    set buffers [lrange $buffers 1 end]
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0 ||
        $output in [dict values $heads]} {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    set driver [$input getFirstOutput]
    if {$driver != "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      lappend buffers [$driver getInst]
    }
  }

  # new chains
  set count [llength $new_order]
  set chains [llength $indices]
  set start 0
  set rank 0
  foreach index $indices {
    set length [expr {$count / $chains + ($rank < $count % $chains)}]
    incr rank
    set order [lrange $new_order $start [expr {$start + $length - 1}]]
    incr start $length

    set net [dict get $heads $index]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }
    # The gate moves beside the chain's new last flop and takes scan_en from
    # that flop's own branch of the scan_en tree. On the port's net, five
    # gates across the tile cost every scan mux 20 ps.
    set last [lindex $order end]
    set gate [$block findInst "scan_out_gate_$index"]
    foreach {pin new_net} [list A [enable_branch $last] B $net] {
      [$gate findITerm $pin] disconnect
      [$gate findITerm $pin] connect $new_net
    }
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED

    puts $chain_file "chain $index $clock $length"
    foreach inst $order {
      puts $chain_file "  [$inst getName]"
    }
    utl::info FLW 73 "chain $index on $clock: $length flops"
  }
}
