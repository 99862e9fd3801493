# Deliberate test bug: a copy of the clock tree database in which a net into a clock
# gate's clock pin has lost its non-default rule, which the clock check must catch.

set directory [expr {[info exists ::env(CLOCK_DB_DIR)] ? $::env(CLOCK_DB_DIR) : "build/tympanum"}]
set database {}
foreach stage {6_final 5_1_cts} {
  if { [file exists $directory/$stage.odb] } {
    set database $directory/$stage.odb
    break
  }
}
if { $database eq {} } {
  utl::error FLW 60 "no clock tree database in $directory"
}
read_db $database
source [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "flow/tympanum"}]/clock.tcl

# first gate by name whose clock net carries the rule
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] in $clock_gate_cells } {
    lappend gates [list [$inst getName] $inst]
  }
}
set damaged {}
foreach entry [lsort -index 0 $gates] {
  set clock_pin [[lindex $entry 1] findITerm CLK]
  set net [$clock_pin getNet]
  if { $net ne "NULL" && [$net getNonDefaultRule] ne "NULL" } {
    set damaged $net
    break
  }
}
if { $damaged eq {} } {
  utl::error FLW 69 "no net into a clock gate's clock pin carries a non-default rule in $database"
}
$damaged setNonDefaultRule NULL
puts "[$damaged getName], into [lindex $entry 0]/CLK, loses its non-default rule"
write_db $database
