# Cell mix check

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

# Read the final database
require_files [list $::env(DB)]
read_db $::env(DB)

# Count the hold buffers by name and by the repair logs
# The cell mix report takes every instance whose name begins with hold as a
# hold buffer. Their number must equal the buffers that the repair stages
# report, so that a change of name can not leave them uncounted.
require_files $::env(HOLD_LOGS)
set logged 0
foreach log $::env(HOLD_LOGS) {
  set log_file [open $log]
  set inserted 0
  foreach {line count} [regexp -all -inline -line {Inserted (\d+) hold buffers\.} [read $log_file]] {
    incr inserted $count
  }
  close $log_file
  figure "[file tail $log]: $inserted hold buffer(s) inserted"
  incr logged $inserted
}
set named 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { incr named }
}
figure "hold buffers: $named named in the database, $logged inserted by the repair stages"
# A later setup repair may take a hold buffer out again, so fewer by name than
# inserted is allowed. More would mean cells named as hold buffers that no
# hold repair made, and no count at all a log without its lines.
if {$named > $logged || ($logged == 0 && $named > 0)} { refuse "$named hold buffer(s) by name against $logged in the repair logs" }

# Measure hold buffers and SLVT
# Macros, taps and fillers are left out of the level's cells.
utl::teeStringBegin
report_cell_mix
set mix [utl::teeStringEnd]
if {![regexp {cells: (\d+) cells of ([0-9.]+) um2, hold buffers ([0-9.]+) um2 \(([0-9.]+) %\), SLVT ([0-9.]+) % of cells} \
    $mix -> cells cell_area hold_area hold_share slvt_share]} {
  refuse "unreadable cell mix report: [string trim $mix]"
}
if {$cells == 0} { refuse "no cells in $::env(DB)" }

# Hold the shares to their limits
set hold_limit [bar hold_buffer]
set slvt_limit [bar slvt]
if {$hold_share >= $hold_limit} { miss "hold buffers $hold_share % of cell area, not under $hold_limit %" }
if {$slvt_share > $slvt_limit} { miss "SLVT $slvt_share % of cells, over $slvt_limit %" }
give_verdict "hold buffers $hold_share % of cell area (under $hold_limit %), SLVT $slvt_share % of cells (at most $slvt_limit %)"
