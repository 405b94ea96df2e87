# Port buffers, shared by the stages that repair

# Every port that switches meets a buffer of its own, which stays do-not-touch so that
# repair neither removes nor moves it off its port. repair_design still has to drive a long
# port net, and cannot put a buffer in front of a do-not-touch load, so the stages free
# the port buffers around that one step.
proc port_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match port_buffer_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc free_port_buffers {} {
  foreach inst [port_buffers] {
    $inst setDoNotTouch 0
  }
}

proc hold_port_buffers {} {
  foreach inst [port_buffers] {
    $inst setDoNotTouch 1
  }
}

# Input buffers
# Clocks are left to the tree builder and scan_en to repair_design, which builds it a tree.
# The port keeps its net and the loads move to a new one, so a netlist never joins the
# port's name to the logic.
proc buffer_inputs {master} {
  set block [ord::get_db_block]
  set added 0
  foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    if {$name eq "scan_en"} {
      continue
    }
    set bterm [sta::sta_to_db_port $port]
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
      continue
    }
    set tag [string map {[ _ ] ""} $name]
    set buffer [odb::dbInst_create $block $master port_buffer_$tag]
    set logic_net [odb::dbNet_create $block port_net_$tag]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $logic_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $logic_net
    incr added
  }
  puts "port_buffers: $added inputs buffered"
}
