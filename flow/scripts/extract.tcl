# Extraction with sign-off's figures
#
# The platform's RC settings (setRC.tcl) give each via a tenth of the resistance
# that the technology LEF states. Sign-off extracts the kit's nominal rules with the
# LEF's via resistances and takes the capacitance times 1.12 at the slow corner and
# 0.88 at the fast one. Extracted with the platform's vias, R4's worst setup path
# read -0.54 ns where sign-off read -1.38; extracted as here, both read -1.38.

# The LEF's resistance of each cut layer, read before the platform's settings.
proc lef_via_resistance {} {
  set resistance [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] eq "CUT" } {
      dict set resistance [$layer getName] [$layer getResistance]
    }
  }
  return $resistance
}

# Extracts the routed database and gives each corner its SPEF, PREFIX_CORNER.spef.
proc extract_corners { prefix via_resistance } {
  global platform_dir
  dict for {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach {corner factor} {slow 1.12 fast 0.88} {
    adjust_rc -gndc_factor $factor -cc_factor $factor
    write_spef ${prefix}_$corner.spef
    adjust_rc -gndc_factor [expr {1.0 / $factor}] -cc_factor [expr {1.0 / $factor}]
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
