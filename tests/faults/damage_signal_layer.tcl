# Deliberate test bug: a copy of the routed database in which one signal net, the
# receiver's first data bit from its pad, runs on TopMetal1, which the layer check
# must catch.

set database [expr {[info exists ::env(LAYER_DB)] ? $::env(LAYER_DB) : "build/tympanum/6_final.odb"}]
read_db $database

set block [ord::get_db_block]
set net [[[$block findInst u_pad_rx_data_0] findITerm p2c] getNet]
set wire [$net getWire]
if { $wire eq "NULL" } {
  utl::error FLW 61 "[$net getName] has no wire"
}
lassign [[$block findInst u_pad_rx_data_0] getLocation] x y
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint $x [expr {$y + 200000}]
$encoder addPoint [expr {$x + 20000}] [expr {$y + 200000}]
$encoder end
write_db $database
