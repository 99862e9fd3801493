# Tympanum-CDA power grid

# standard cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAM periphery and array
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground

# The pad ring's connections stand since the floorplan.
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring on the pad ring's supply rails
# The pads' obstructions cover TopMetal1, so every connection to a pad is made on TopMetal2.
# The two rings' north and south sides run parallel on TopMetal2 along the whole core, and
# the kit's TM2.bR (SG13G2 layout rules, section 5.25 TopMetal2) asks 5.0 um beside a line
# wider than 5.0 um over a run of more than 50 um, so the rings lie 5.0 um apart.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 4.5 \
  -connect_to_pads -connect_to_pad_layers TopMetal2

# rails and straps
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs
# Their supply pins run upright on Metal4, so Metal5 stripes cross them and join TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# north supply pads
# The ring's north side is TopMetal2, and the pads' obstructions leave the grid generator
# no vertical way in, so each north supply pad gets a strap of its own. VDD, the outer
# ring, runs up on TopMetal2 onto the pad's TopMetal2 pin. VSS, the inner ring, climbs on
# TopMetal1 across the VDD ring onto the pad's innermost rail, with TopVia2 on its own ring.
set block [ord::get_db_block]
set core_top [[$block getCoreArea] yMax]
set strap_width [ord::microns_to_dbu 10.0]
set strap_spacing [ord::microns_to_dbu 2.0]
set via [[ord::get_db_tech] findVia TopVia2EWNS]
set via_pitch [ord::microns_to_dbu 2.0]
set via_margin [ord::microns_to_dbu 1.0]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set pad_box [$inst getBBox]
  if { $master ni {sg13g2_IOPadVdd sg13g2_IOPadVss} || [$pad_box yMin] < $core_top } {
    continue
  }
  if { $master eq "sg13g2_IOPadVdd" } {
    set net [$block findNet VDD]
    set layer [[ord::get_db_tech] findLayer TopMetal2]
  } else {
    set net [$block findNet VSS]
    set layer [[ord::get_db_tech] findLayer TopMetal1]
  }

  # ring side and pad rail
  set ring_y0 {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getWireShapeType] eq "RING" && [[$wire getTechLayer] getName] eq "TopMetal2" && [$wire yMin] > $core_top } {
        set ring_y0 [$wire yMin]
        set ring_y1 [$wire yMax]
      }
    }
  }
  set rail_y1 {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne $net } {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry shape_layer rect
      if { $shape_layer eq $layer && ($rail_y1 eq {} || [$rect yMax] < $rail_y1) } {
        set rail_y1 [$rect yMax]
      }
    }
  }
  if { $ring_y0 eq {} || $rail_y1 eq {} } {
    utl::error FLW 10 "no ring side or rail for [$inst getName] on [$net getName]"
  }

  # strap window clear of other wires on the strap's layer
  # The net's own stripes count too: a VSS strap 1.6 um from a VSS stripe on
  # TopMetal1 broke TM1.b, which holds notches within one net as well (run R4).
  set taken {}
  foreach other [$block getNets] {
    if { ![$other isSpecial] } {
      continue
    }
    foreach swire [$other getSWires] {
      foreach wire [$swire getWires] {
        if { $other eq $net && [$wire getWireShapeType] eq "RING" } {
          continue
        }
        if { ![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire yMax] > $ring_y0 && [$wire yMin] < $rail_y1 } {
          lappend taken [list [expr {[$wire xMin] - $strap_spacing}] [expr {[$wire xMax] + $strap_spacing}]]
        }
      }
    }
  }
  set x0 {}
  for {set x [expr {[$pad_box xMin] + $strap_spacing}]} {$x + $strap_width <= [$pad_box xMax] - $strap_spacing} {incr x $via_pitch} {
    set clear 1
    foreach range $taken {
      if { $x < [lindex $range 1] && $x + $strap_width > [lindex $range 0] } {
        set clear 0
      }
    }
    if { $clear } {
      set x0 $x
      break
    }
  }
  if { $x0 eq {} } {
    utl::error FLW 11 "no room for a strap to [$inst getName]"
  }
  set x1 [expr {$x0 + $strap_width}]

  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer $x0 $ring_y0 $x1 $rail_y1 STRIPE
  if { [$layer getName] eq "TopMetal1" } {
    for {set x [expr {$x0 + $via_margin}]} {$x <= $x1 - $via_margin} {incr x $via_pitch} {
      for {set y [expr {$ring_y0 + $via_margin}]} {$y <= $ring_y1 - $via_margin} {incr y $via_pitch} {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
    }
  }
  utl::info FLW 12 "[$net getName] strap to [$inst getName] on [$layer getName]"
}
