# Scan rules shared by the swap, the stitch and the floorplan's area estimate

# The slang frontend names each instance of a module after its path, for
# example smx_sync$smx_tile.u_ring_node.u_ask_sync, and flat synthesis prefixes
# every register with that path. The synchroniser flops are the registers
# under these paths.
proc synchroniser_paths {rtlil_file top} {
  set channel [open $rtlil_file]
  set paths {}
  while {[gets $channel line] >= 0} {
    if {[regexp "^module \\\\(smx_sync|smx_reset_sync)\\\$$top\\.(\\S+)\$" $line -> module path]} {
      lappend paths [string map {\[ \\\[ \] \\\]} $path].
    }
  }
  close $channel
  if {[llength $paths] == 0} {
    utl::error FLW 2 "no synchroniser instance found in $rtlil_file"
  }
  return $paths
}

proc is_synchroniser {inst paths} {
  set name [$inst getName]
  foreach path $paths {
    if {[string first $path $name] == 0} {
      return 1
    }
  }
  return 0
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] != "NULL" && [$master findMTerm GCLK] == "NULL"}]
}

# DFFHQNxN becomes SDFHxN of the same flavour. Both give QN, and QN of SDFH
# follows D while SE is low.
proc scan_master {master} {
  set name [$master getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
}

# Follows a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next == "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next == "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 30 "no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst axis} {
  set box [$inst getBBox]
  if {$axis == "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitches the scan flops of one clock into chains by location. The flops are
# cut into bands of equal count from south to north, one band per chain. Each
# chain runs east through the upper half of its band and back west through
# the lower half, so that it starts and ends by its pins on the west edge.
# SDFH has only QN, so every stage inverts and a chain of odd length returns
# its input inverted. The chain list records the length of each chain.
proc stitch_chains {clock indices chain_file} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in != "NULL" && [clock_port [$inst findITerm CLK]] == $clock} {
      lappend flops [list $inst [centre $inst x] [centre $inst y]]
    }
  }
  set flops [lsort -real -index 2 $flops]
  set count [llength $flops]
  set chains [llength $indices]
  if {$count < $chains} {
    utl::error FLW 31 "$count scan flops on $clock for $chains chains"
  }

  set scan_enable [$block findNet scan_en]
  set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
  set start 0
  set position 0
  foreach index $indices {
    set length [expr {$count / $chains + ($position < $count % $chains)}]
    incr position
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set order [concat \
      [lsort -real -index 1 [lrange $band $half end]] \
      [lsort -real -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]]

    set net [port_net "scan_in\[$index\]"]
    set names {}
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
      lappend names [$inst getName]
    }

    # scan_out is gated by scan_en, so the port is quiet outside shift. The
    # tie cell that held it low in the netlist goes.
    set out_net [port_net "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[[$driver getMaster] getName] in {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $scan_enable
    [$gate findITerm B] connect $net
    [$gate findITerm Y] connect $out_net
    set last [lindex $order end 0]
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED

    puts $chain_file "chain $index $clock [llength $names]"
    foreach name $names {
      puts $chain_file "  $name"
    }
    utl::info FLW 32 "chain $index on $clock: [llength $names] flops"
  }
}

# A level's chains: one on clk for each index in clk_indices and one on
# ring_clk at ring_index, listed in chain_path. Every scan flop must land on
# a chain.
proc stitch_level_chains {chain_path clk_indices ring_index} {
  set chain_file [open $chain_path w]
  stitch_chains clk $clk_indices $chain_file
  stitch_chains ring_clk [list $ring_index] $chain_file
  close $chain_file
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in != "NULL" && [$scan_in getNet] == "NULL"} {
      utl::error FLW 40 "[$inst getName] is on no chain"
    }
  }
}

# Scan ports behind a buffer
# The flow's port buffers go in before the chains are stitched, so the scan
# ports meet a scan flop, an AND gate or the scan enable's tree directly. A
# port whose net reaches logic, and not just one buffer or a hardened block's
# pins, gets a BUFx2 of its own by the pin: an input's loads move behind it,
# an output moves in front of it.
proc buffer_scan_ports {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(in|out|en)} $name]} {
      continue
    }
    set net [$bterm getNet]
    if {$net == "NULL"} {
      utl::error FLW 32 "scan port $name has no net"
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    set logic 0
    foreach iterm $iterms {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    regsub -all {[^A-Za-z0-9_]} $name _ base
    set buffer [odb::dbInst_create $block $master ${base}_port_buffer]
    set inner [odb::dbNet_create $block ${base}_port_inner]
    if {[$bterm getIoType] == "INPUT"} {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      # The port keeps its own net, so that no inner net carries the port's
      # name into the netlist, where it would be a second driver of the port.
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set pin [$bterm getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    lappend buffered $name
  }
  utl::info FLW 33 "scan ports buffered: [llength $buffered] ($buffered)"
  return $buffered
}

# Gives each scan port's net the port's name
# Databases whose scan ports were buffered before buffer_scan_ports kept the
# port on its own net hold the logic under the port's name and the port on
# the buffer's net, and write_verilog then drives the port twice (the logic
# and an assign). The two nets swap names here; nothing else changes.
proc name_scan_port_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(in|out|en)} $name]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq $name} {
      continue
    }
    regsub -all {[^A-Za-z0-9_]} $name _ base
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      if {[llength [$other getBTerms]] > 0} {
        utl::error FLW 34 "net $name carries a port of its own"
      }
      $other rename ${base}_port_logic
    }
    $net rename $name
    incr renamed
  }
  utl::info FLW 35 "scan port nets renamed: $renamed"
  return $renamed
}
