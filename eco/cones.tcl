# usage: ECO_NETLIST=1_2_yosys.v ECO_ENDPOINTS=endpoints.txt ECO_CONES=cones.tcl
#        openroad -no_init -exit eco/cones.tcl
# Writes the fan-in cones of the changed registers of a synthesized netlist
# as Tcl data for eco/apply.tcl. A cone stops at a register, a clock gate, a
# pad, a macro or a port, which the database holds under the same name.
# Buffers and delay cells are passed through, because the database's own
# repairs size and buffer the copied logic again.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set root [file dirname [file dirname [file normalize [info script]]]]
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
               $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $root/views/coax_frontend.lef] {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design mookaite_chip
set block [ord::get_db_block]

proc kind_of { inst } {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    sg13g2_dfrbp* - sg13g2_sdf* - sg13g2_dll* - sg13g2_dlh* { return register }
    sg13g2_slgcp* - sg13g2_lgcp* { return clock_gate }
    sg13g2_IOPad* { return pad }
    sg13g2_buf_* - sg13g2_dlygate* { return buffer }
    sg13g2_tiehi - sg13g2_tielo { return tie }
    sg13g2_* { return logic }
    default { return macro }
  }
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc register_base { name } {
  regsub {\$.*$} $name "" name
  regsub {\\\[[0-9]+\\\]$} $name "" name
  return $name
}

# changed registers
set patterns {}
set file [open $::env(ECO_ENDPOINTS)]
while { [gets $file line] >= 0 } {
  set line [string trim $line]
  if { $line ne "" && ![string match "#*" $line] } {
    lappend patterns $line
  }
}
close $file
set endpoints {}
set registers {}
foreach inst [$block getInsts] {
  if { [kind_of $inst] ne "register" } {
    continue
  }
  lappend registers [$inst getName]
  if { [register_base [$inst getName]] in $patterns } {
    lappend endpoints $inst
  }
}
foreach pattern $patterns {
  if { ![llength [lsearch -all -exact [lmap inst $endpoints { register_base [$inst getName] }] $pattern]] } {
    utl::error FLW 1101 "eco cones: register $pattern is not in $::env(ECO_NETLIST)"
  }
}

# the source of a net behind buffers: a boundary pin, a logic cell or a port
proc source_of { net } {
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      utl::error FLW 1102 "eco cones: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set kind [kind_of $inst]
    if { $kind eq "buffer" } {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if { $kind eq "logic" || $kind eq "tie" } {
      return [list cell [$inst getName]]
    }
    return [list pin [$inst getName] [[$driver getMTerm] getName]]
  }
}

# walk each endpoint's data input back to the boundary
set cells {}
set boundary {}
set pending {}
set connections {}
foreach inst $endpoints {
  set source [source_of [[$inst findITerm D] getNet]]
  lappend connections [list [$inst getName] D $source]
  if { [lindex $source 0] eq "cell" } {
    lappend pending [lindex $source 1]
  }
}
while { [llength $pending] } {
  set name [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if { [dict exists $cells $name] } {
    continue
  }
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set source [source_of [$iterm getNet]]
      lappend pins [[$iterm getMTerm] getName] $source
      if { [lindex $source 0] eq "cell" } {
        lappend pending [lindex $source 1]
      } else {
        dict set boundary $source 1
      }
    } elseif { [$iterm isOutputSignal] } {
      set output [[$iterm getMTerm] getName]
    }
  }
  dict set cells $name [list [[$inst getMaster] getName] $output $pins]
}

# the other pins of the new registers, by a register of the same net
set register_pins {}
foreach inst $endpoints {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { $pin ni {CLK RESET_B} } {
      continue
    }
    set peers {}
    foreach other [[$iterm getNet] getITerms] {
      if { [[$other getMTerm] getName] eq $pin && [kind_of [$other getInst]] eq "register" } {
        lappend peers [[$other getInst] getName]
      }
    }
    lappend register_pins [list [$inst getName] $pin $peers]
  }
}

set out [open $::env(ECO_CONES) w]
puts $out "# fan-in cones of [llength $endpoints] registers in [file tail $::env(ECO_NETLIST)], written by eco/cones.tcl"
puts $out [list set eco_registers $registers]
puts $out [list set eco_endpoints [lmap inst $endpoints { list [$inst getName] [[$inst getMaster] getName] }]]
puts $out [list set eco_connections $connections]
puts $out [list set eco_cells $cells]
puts $out [list set eco_register_pins $register_pins]
close $out
set logic 0
dict for {name cell} $cells {
  incr logic
}
puts [format "eco cones: %d registers, %d logic cells, %d boundary pins" [llength $endpoints] $logic [dict size $boundary]]
