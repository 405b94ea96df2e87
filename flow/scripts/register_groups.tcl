# Port registers and the registers that face each hardened block

# Registers that take an input port or drive an output port, by instance name. Scan ports
# are left out. An output tied to a constant has no net to trace from, and a path from an
# input straight to an output ends at a port, which no register owns.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[[sta::sta_to_db_port $port] getNet] ne "NULL"} {
      lappend outputs $port
    }
  }
  set found {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to $outputs -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
      dict set found [get_name [$pin instance]] 1
    }
  }
  return $found
}

# At a top, the registers that drive a block's inputs or take its outputs, listed for each
# block instance by name.
proc boundary_registers {} {
  set found {}
  if {![info exists ::env(BLOCKS)]} {
    return $found
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(BLOCKS)} {
      continue
    }
    set block_inputs {}
    set block_outputs {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock] || [string match scan_* [get_property $pin lib_pin_name]]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend block_inputs $pin
      } else {
        lappend block_outputs $pin
      }
    }
    set members {}
    foreach pin [concat [get_fanin -to $block_inputs -startpoints_only -flat] \
      [get_fanout -from $block_outputs -endpoints_only -flat]] {
      if {![$pin is_top_level_port]} {
        dict set members [get_name [$pin instance]] 1
      }
    }
    dict set found [$inst getName] $members
  }
  return $found
}
