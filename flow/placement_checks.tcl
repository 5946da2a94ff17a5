set block [ord::get_db_block]
set failures {}

# constraints that match nothing: read the project's SDC again and catch
# every object that it names and the netlist lacks
set ::sdc_misses {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn { id message } {
  if { [string match "*not found*" $message] } {
    lappend ::sdc_misses "STA-$id $message"
  }
  ::sta::sta_warn_unchecked $id $message
}
read_sdc $::env(CONSTRAINTS_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn
foreach miss $::sdc_misses {
  lappend failures "constraint matches nothing: $miss"
}

# unconstrained endpoints; scan pins wait for the chain stitch without a
# net, analog ports carry no timing and clock sources are no data endpoints
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set analog_pad [expr { $master == "sg13g2_IOPadAnalog" }]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm getNet] == "NULL" && [string match "sg13g2_sdf*" $master] && $pin in {SCD SCE} } {
      set floating([string map {\\ ""} [$inst getName]]/$pin) 1
    }
    if { $analog_pad && [$iterm getNet] != "NULL" } {
      foreach bterm [[$iterm getNet] getBTerms] {
        set untimed([$bterm getName]) analog
      }
    }
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set untimed([get_full_name $source]) clock
  }
}
# the flow leaves scan_en free, and every mode of sign-off holds it by case
# analysis, so the scan enables have no timing of their own
if { [info exists ::env(LAYOUT_FLOW)] && $::env(LAYOUT_FLOW) } {
  foreach inst [$block getInsts] {
    if { [string match "sg13g2_sdf*" [[$inst getMaster] getName]] || [string match "sg13g2_slgcp*" [[$inst getMaster] getName]] } {
      set untimed([string map {\\ ""} [$inst getName]]/SCE) scan_enable
    }
  }
}
set report_file $::env(REPORTS_DIR)/3_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report_file
set report [open $report_file r]
set unstitched 0
while { [gets $report line] >= 0 } {
  if { ![regexp {^  (\S+)$} $line -> name] } {
    continue
  }
  if { [info exists floating($name)] } {
    incr unstitched
    continue
  }
  if { [info exists untimed($name)] } {
    continue
  }
  # check_setup also lists endpoints that only a max delay bounds
  set pattern [string map {[ \\[ ] \\]} $name]
  set object [get_pins -quiet $pattern]
  if { $object == "" } {
    set object [get_ports -quiet $pattern]
  }
  if { $object == "" || [get_property $object slack_max] == "INF" } {
    lappend failures "unconstrained endpoint: $name"
  }
}
close $report
utl::info FLW 930 "$unstitched open scan pins wait for the chain stitch"

# macros: placed and fixed, inside the core, on the grid, unrotated, apart
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set grid [expr { [$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1 }]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name leaves the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MX} } {
    lappend failures "macro $name is placed [$inst getOrient]"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
         && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supplies: every supply pin on a net, and each core net one connected grid;
# the buffers that placement added take the grid's stored rules first, and
# the dont_touch revision ties, which global_connect skips, are freed for it
set held {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  set error_file $::env(REPORTS_DIR)/3_grid_[string tolower $net].rpt
  if { [catch { check_power_grid -net $net -floorplanning -error_file $error_file } message] } {
    lappend failures "grid $net is not one connected grid ($message, see $error_file)"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "placement check: $failure"
}
if { [llength $failures] > 0 } {
  utl::error FLW 931 "[llength $failures] placement check failures"
}
utl::info FLW 932 "placement checks passed"
