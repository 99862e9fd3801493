source flow/scripts/platform.tcl
read_db $::env(RESULT_DIR)/$::env(CHECK_DB)
source flow/scripts/wire_rc.tcl
set block [ord::get_db_block]
set failures 0

# constraints that match nothing
# Every mode's file is read with STA's warning on an unmatched object raised to an error.
rename sta::sta_warn sta::sta_warn_only
proc sta::sta_warn { id message } {
  if { $id in {349 351 353 354 359 361 363 366} } {
    sta::sta_error $id $message
  }
  sta::sta_warn_only $id $message
}
if { [catch {read_sdc $::env(SDC_FILE)} message] } {
  puts "FAIL sdc: $message"
  incr failures
}

# unconstrained endpoints
# STA lists an endpoint that only a set_max_delay bounds, so such an endpoint passes when a
# path to it has a required time, and so does a port that is a clock's source. Until the
# chains are stitched, the scan flops' SCD and SCE pins have no net and count as
# unconstrained. They are left out by number, so any other endpoint still fails.
set floating_scan_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {SCD SCE} && [$iterm getNet] eq "NULL" } {
      incr floating_scan_pins
    }
  }
}
set unconstrained {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend unconstrained {*}[lrange $error 1 end]
}
set scan_pins [lsearch -all -inline -regexp $unconstrained {/SC[DE]$}]
puts "unstitched scan pins: $floating_scan_pins, unconstrained scan pins: [llength $scan_pins]"
if { [llength $scan_pins] != $floating_scan_pins } {
  puts "FAIL [llength $scan_pins] unconstrained scan pins against $floating_scan_pins unstitched"
  incr failures
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach name [lsearch -all -inline -not -regexp $unconstrained {/SC[DE]$}] {
  if { $name in $clock_sources } {
    continue
  }
  if { [string first / $name] >= 0 } {
    set endpoint [get_pins [list $name]]
  } else {
    set endpoint [get_ports [list $name]]
  }
  if { [llength [find_timing_paths -to $endpoint -path_delay max]] == 0 } {
    puts "FAIL unconstrained endpoint $name"
    incr failures
  }
}

# macros inside the core, on the grid, fixed and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [string compare $name [$other getName]] < 0
         && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      puts "FAIL macros $name and [$other getName] overlap"
      incr failures
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr failures
    }
  }
}
# Globally placed cells sit off the rows, so the grid is checked as a grid here and with
# every cell on it after detailed placement.
foreach net {VDD VSS} {
  if { [catch {check_power_grid -net $net -floorplanning} message] } {
    puts "FAIL grid $net: $message"
    incr failures
  }
}

if { $failures } {
  utl::error FLW 20 "$failures placement checks failed in mode $::env(MODE)"
}
puts "placement checks passed in mode $::env(MODE)"
