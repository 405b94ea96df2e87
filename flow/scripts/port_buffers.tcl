# Port buffers, shared by the stages that repair

# Every port that switches meets a buffer of its own, which stays do-not-touch so that
# setup repair neither removes it nor moves it off its port. repair_design and hold repair
# still have to put buffers in front of it, on a long port net or a short input path, and
# cannot do that before a do-not-touch load, so they run with the port buffers freed.
# Spare flops are held the same way and load scan_en and their scan links, so they are
# freed with the port buffers.
proc port_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match port_buffer_* $name] || ([string match spare_* $name] && [[$inst getMaster] isSequential])} {
      lappend found $inst
    }
  }
  return $found
}

proc hold_port_buffers {} {
  foreach inst [port_buffers] {
    $inst setDoNotTouch 1
  }
}

proc with_port_buffers_free {script} {
  set buffers [port_buffers]
  foreach inst $buffers {
    $inst setDoNotTouch 0
  }
  uplevel 1 $script
  foreach inst $buffers {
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

# Hold repair in both modes
# The kit's scan flops check hold at SI whatever scan_en holds, so a functional pass would
# bring every scan link up to the functional margin. It leaves them out, and the shift pass
# after it, with scan_en free, repairs them to their own margin.
proc repair_hold {margin shift_margin} {
  set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*"]
  set scan_inputs [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SI"]
  set_false_path -hold -to $scan_inputs
  with_port_buffers_free {repair_timing -hold -hold_margin $margin -verbose}
  unset_path_exceptions -hold -to $scan_inputs

  unset_case_analysis [get_ports scan_en]
  with_port_buffers_free {repair_timing -hold -hold_margin $shift_margin -verbose}
  set_case_analysis 0 [get_ports scan_en]
}
