# Cell count by kind, from the instance names and masters that the flow gives

set database $::env(CELL_KINDS_DB)
set report_file $::env(CELL_KINDS_REPORT)
if { ![file exists $database] } {
  puts "CELLS FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# kinds
# Each kind is a name pattern and a pattern of LEF class and master, and every cell
# must match exactly one. Cells whose kind counts as placed are sign-off's placed
# cells: every row cell with a signal pin, so fill, decap and taps stay apart.
# Logic takes no buffer, delay cell or tie, because the floorplan removes ABC's
# buffers and the placement replaces the synthesis ties, so one under a synthesis
# name falls in no kind. The tree builder names only its leaf clusters' buffers
# clkbuf_leaf_, and some of its other buffers drive registers as well, so tree_leaf
# is not every clock buffer next to a register. The clock gates stay under logic by
# their synthesis names, and their clones have a kind of their own. Revision B's cone
# gates and ties share a name pattern and are told apart by the master.
set kinds {
  logic        placed {^(_[0-9]+_|u_.*)$}                          {^CORE sg13g2_(?!buf_|dlygate|tie|fill_|decap_|antenna)}
  scan_enable  placed {^scan_enable_[0-9]+_[0-9]+_buffer$}         {^CORE sg13g2_buf_[0-9]+$}
  clone_enable placed {^scan_enable_clone_[0-9]+_[0-9]+_buffer$}   {^CORE sg13g2_buf_[0-9]+$}
  lockup       placed {^scan_lockup_[0-9]+_[0-9]+$}                {^CORE sg13g2_dll}
  tie          placed {^tie_tie(hi|lo)_[0-9]+$}                    {^CORE sg13g2_tie(hi|lo)$}
  sram_input   placed {^sram_input_[0-9]+$}                        {^CORE sg13g2_buf_[0-9]+$}
  place_repair placed {^place[0-9]+$}                              {^CORE sg13g2_buf_[0-9]+$}
  tree         placed {^clkbuf_(?!skew_|balance_|cut_|leaf_|trunk_|root$|group_|head_)} {^CORE sg13g2_buf_[0-9]+$}
  trunk        placed {^clkbuf_(trunk_[0-9]+_[0-9]+|root)$}         {^CORE sg13g2_buf_[0-9]+$}
  group        placed {^clkbuf_group_[0-9]+$}                      {^CORE sg13g2_buf_[0-9]+$}
  head         placed {^clkbuf_head_[0-9]+$}                       {^CORE sg13g2_buf_[0-9]+$}
  tree_leaf    placed {^clkbuf_leaf_}                              {^CORE sg13g2_buf_[0-9]+$}
  dummy_load   placed {^clkload[0-9]+$}                            {^CORE sg13g2_(buf|inv)_[0-9]+$}
  gate_clone   placed {^clkgate_clone_[0-9]+$}                     {^CORE sg13g2_slgcp_1$}
  cut_leaf     placed {^clkbuf_cut_}                               {^CORE sg13g2_buf_[0-9]+$}
  rx_balance   placed {^clkbuf_balance_}                           {^CORE sg13g2_buf_[0-9]+$}
  clk_balance  placed {^clkbuf_skew_}                              {^CORE sg13g2_buf_[0-9]+$}
  hold         placed {^hold[0-9]+$}                               {^CORE sg13g2_(dlygate|buf_)}
  repair       placed {^(wire|fanout|max_cap|max_length|load_slew|rebuffer|split)[0-9]+$} {^CORE sg13g2_(buf|inv)_[0-9]+$}
  antenna      placed {^ANTENNA_}                                  {^CORE_ANTENNACELL sg13g2_antennanp$}
  antenna_buffer placed {^antenna_buffer[0-9]+$}                    {^CORE sg13g2_buf_[0-9]+$}
  eco_logic    placed {^eco_revb_[0-9]+$}                          {^CORE sg13g2_(?!buf_|dlygate|tie|fill_|decap_|antenna)}
  eco_tie      placed {^eco_revb_[0-9]+$}                          {^CORE sg13g2_tie(hi|lo)$}
  eco_isolation placed {^eco_revb_isolate_[0-9]+$}                 {^CORE sg13g2_buf_[0-9]+$}
  eco_repair   placed {^eco_revb_repair_[0-9]+$}                   {^CORE sg13g2_(buf|inv)_[0-9]+$}
  fill         apart  {}                                           {^CORE_SPACER sg13g2_fill_[0-9]+$}
  decap        apart  {}                                           {^CORE(_SPACER)? sg13g2_decap_}
  tap          apart  {}                                           {^CORE_WELLTAP }
  sram         apart  {}                                           {^BLOCK RM_IHPSG13_}
  pad_ring     apart  {}                                           {^(PAD|PAD_[A-Z]+|COVER) }
}
set labels {
  logic        "logic from synthesis"
  scan_enable  "scan enable tree"
  clone_enable "scan enable tree, gate clones"
  lockup       "scan lock-up latches"
  tie          "tie cells"
  sram_input   "SRAM input buffers"
  place_repair "repair buffers, timing-driven placement"
  tree         "clock tree, builder's other buffers"
  trunk        "clk trunk buffers"
  group        "clk group buffers"
  head         "clk group heads, ungated"
  tree_leaf    "clock tree, builder's leaf buffers"
  dummy_load   "clock tree, builder's dummy loads"
  gate_clone   "clock gate clones"
  cut_leaf     "clock leaf buffers for cut-off sinks"
  rx_balance   "rx_clk register subtree balance"
  clk_balance  "clk delay balance"
  hold         "hold and delay cells"
  repair       "repair buffers, repair_design and repair_timing"
  antenna      "antenna diodes"
  antenna_buffer "buffers ahead of antenna pins"
  eco_logic    "revision B ECO, new cone gates"
  eco_tie      "revision B ECO, tie cells"
  eco_isolation "revision B ECO, isolation buffers"
  eco_repair   "revision B ECO, repair buffers"
  fill         "fill"
  decap        "decap"
  tap          "taps"
  sram         "SRAMs"
  pad_ring     "pad ring (pads, corners, fillers, bond pads)"
}

# classification
set counts [dict create]
foreach {kind where name_pattern master_pattern} $kinds {
  dict set counts $kind 0
}
set unclassified {}
set ambiguous {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_key "[$master getType] [$master getName]"
  set matched {}
  foreach {kind where name_pattern master_pattern} $kinds {
    if { [regexp -- $master_pattern $master_key] && ($name_pattern eq "" || [regexp -- $name_pattern $name]) } {
      lappend matched $kind
    }
  }
  if { [llength $matched] == 1 } {
    dict incr counts [lindex $matched 0]
  } elseif { [llength $matched] == 0 } {
    lappend unclassified "$name ($master_key)"
  } else {
    lappend ambiguous "$name ($master_key): [join $matched {, }]"
  }
}

proc thousands { value } {
  regsub -all {\d(?=(\d{3})+$)} $value {&,} value
  return $value
}

# table
set placed 0
puts "Cell kinds of $database, written by flow/scripts/cell_kinds.tcl"
puts ""
puts [format "%-50s %8s" kind cells]
foreach {kind where name_pattern master_pattern} $kinds {
  if { $where eq "placed" } {
    puts [format "%-50s %8s" [dict get $labels $kind] [thousands [dict get $counts $kind]]]
    incr placed [dict get $counts $kind]
  }
}
puts [format "%-50s %8s" "placed cells" [thousands $placed]]
foreach {kind where name_pattern master_pattern} $kinds {
  if { $where eq "apart" } {
    puts [format "%-50s %8s" [dict get $labels $kind] [thousands [dict get $counts $kind]]]
  }
}
puts ""

set failures {}
if { [llength $unclassified] > 0 } {
  puts "instances in no kind: [llength $unclassified], the first ones"
  foreach entry [lrange $unclassified 0 9] {
    puts "  $entry"
  }
  lappend failures "instances in no kind: [llength $unclassified]"
}
if { [llength $ambiguous] > 0 } {
  puts "instances in more than one kind: [llength $ambiguous], the first ones"
  foreach entry [lrange $ambiguous 0 9] {
    puts "  $entry"
  }
  lappend failures "instances in more than one kind: [llength $ambiguous]"
}

# sign-off's counts of the same database
# An empty CELL_KINDS_REPORT leaves the comparison out, as the last line says.
set compared "not compared with a sign-off report"
if { $report_file ne "" } {
  if { ![file exists $report_file] } {
    lappend failures "no sign-off report $report_file"
  } else {
    set digest [lindex [exec sha256sum $database] 0]
    set input_digests [exec jq -r {.inputs | to_entries[] | .value} $report_file]
    set signoff_placed [exec jq -r {.figures.placed_cells // "none"} $report_file]
    set signoff_logic [exec jq -r {.figures.logic_cells // "none"} $report_file]
    set signoff_added [exec jq -r {.figures.cells_added // "none"} $report_file]
    puts "sign-off's report $report_file: placed_cells $signoff_placed, logic_cells $signoff_logic,\
      cells_added $signoff_added"
    set eco_cells [tcl::mathop::+ {*}[dict values [dict filter $counts key eco_*]]]
    if { $digest ni $input_digests } {
      lappend failures "$report_file was made on another database"
    } elseif { $signoff_placed ne $placed } {
      lappend failures "placed cells $placed, sign-off's placed_cells $signoff_placed"
    } elseif { $signoff_added ne "none" } {
      # An ECO's sign-off counts logic_cells on its new synthesis, not on this database,
      # so the ECO kinds are held to the cells that it added instead.
      if { $signoff_added ne $eco_cells } {
        lappend failures "ECO cells $eco_cells, sign-off's cells_added $signoff_added"
      } else {
        set compared "as sign-off's placed_cells and cells_added"
      }
    } elseif { $signoff_logic ne [dict get $counts logic] } {
      lappend failures "logic cells [dict get $counts logic], sign-off's logic_cells $signoff_logic"
    } else {
      set compared "as sign-off's placed_cells and logic_cells"
    }
  }
}

# goals of clk's tree by structure
# The delay-balance count takes every clkbuf_skew_ buffer, the post-route ECO's and
# those ahead of the bypass muxes among them.
source $::env(BLOCK_DIR)/clock.tcl
foreach {kind goal} [list clk_balance $clock_balance_goal hold $hold_cell_goal] {
  set count [dict get $counts $kind]
  puts [format "%s: %s, goal at most %s" [dict get $labels $kind] [thousands $count] [thousands $goal]]
  if { $count > $goal } {
    lappend failures "[dict get $labels $kind] $count over the goal of $goal"
  }
}

if { [llength $failures] > 0 } {
  puts "CELLS FAIL: [join $failures {; }]"
  exit 1
}
puts "CELLS PASS [thousands $placed] placed cells, each in one kind, $compared"
