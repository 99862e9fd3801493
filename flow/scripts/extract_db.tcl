# A routed database extracted as sign-off extracts it (extract.tcl), in a session of
# its own: EXTRACT_DB is read and PREFIX_CORNER.spef written for each corner, with
# EXTRACT_PREFIX as PREFIX.
source flow/scripts/corners.tcl
source flow/scripts/extract.tcl
read_db $::env(EXTRACT_DB)
set via_resistance [lef_via_resistance]
source flow/scripts/wire_rc.tcl
extract_corners $::env(EXTRACT_PREFIX) $via_resistance
