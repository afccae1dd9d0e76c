# Reset budget check

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

# Read the routed top at the slow corner in both modes
source $flow_dir/common/kit_timing.tcl
set corner SS
read_level_database [list $corner]
define_corner_scenes $corner
read_parasitics
check_annotation
read_tree_constraints
set_mode func
set scene func_$corner

# Read the port's reset budgets
# The port takes each reset's arrival at its pin as an input delay and bounds
# the rest of the path inside, so the top must bring the reset to the port's
# pin within that arrival and whatever the port's bound leaves of one period.
require_files [list $::env(PORT_SDC)]
set port_file [open $::env(PORT_SDC)]
set port_text [read $port_file]
close $port_file
foreach reset {core_rst_n ring_rst_n ch_rst_n} {
  set pattern "\nset_input_delay -clock \\S+ (?:-max )?(\[0-9.\]+) \\\[get_ports $reset\\\]"
  if {![regexp $pattern $port_text -> arrival]} { refuse "$::env(PORT_SDC) gives no input delay for $reset" }
  set pattern "\nset_max_delay -ignore_clock_latency (\[0-9.\]+) -from \\\[get_ports $reset\\\]"
  if {![regexp $pattern $port_text -> bound]} { refuse "$::env(PORT_SDC) gives no bound from $reset" }
  set port_arrival($reset) $arrival
  set port_bound($reset) $bound
  figure "port takes $reset at $arrival ps and bounds it to $bound ps"
}

# Time each reset pin of each port from its die pin
# The bound that applies is read back from the path as its required time plus
# the endpoint's margin, so that the check sees which exception the timer took.
set pins 0
foreach instance [lsort [lmap cell [get_cells u_port*] { get_full_name $cell }]] {
  regexp {u_port([0-7])$} $instance -> port
  foreach reset {core_rst_n ring_rst_n ch_rst_n} clock [list core_clk ring_clk ch${port}_clk] {
    set source [dict get [list core_rst_n core_rst_n ring_rst_n ring_rst_n ch_rst_n ch${port}_rst_n] $reset]
    set period [get_property [get_clocks $clock] period]
    set share [expr {$port_arrival($reset) + $period - $port_bound($reset)}]
    set ends [find_timing_paths -from [get_ports $source] -to [get_pins $instance/$reset] -path_delay max -scenes $scene]
    if {[llength $ends] == 0} {
      miss "no path from $source to $instance/$reset"
      continue
    }
    set end [lindex $ends 0]
    if {![$end is_path_delay]} {
      miss "$source -> $instance/$reset is not held by a delay bound"
      continue
    }
    set bound [expr {([$end data_required_time] + [$end margin]) * 1e12}]
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    set slack [expr {[$end slack] * 1e12}]
    figure [format "%-7s %-10s bound %7.1f ps, share %6.1f ps, arrival %6.1f ps, slack %6.1f ps" \
      $instance $reset $bound $share $arrival $slack]
    if {abs($bound - $share) > 0.5} {
      miss [format "%s -> %s/%s required %.1f ps, not the top's share of %.1f ps" $source $instance $reset $bound $share]
    }
    if {$slack < 0.0} {
      miss [format "%s -> %s/%s over its share by %.1f ps" $source $instance $reset [expr {-$slack}]]
    }
    incr pins
  }
}
if {$pins != 24} { refuse "$pins of 24 port reset pins timed" }
give_verdict "24 port reset pins held to the top's share at $corner"
