# Flat timing of crux_pmu with every partition copy linked in, one mode and one corner a session (OpenSTA)

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set build $::env(FLAT_BUILD)
set sdc $::env(FLAT_SDC)
set reports $::env(FLAT_REPORTS)
sta::set_thread_count $::env(FLAT_THREADS)

set partitions {u_sched0 crux_sched u_sched1 crux_sched u_merge crux_merge u_sched2 crux_sched u_sched3 crux_sched}
set levels {crux_pmu crux_sched crux_merge}

# The kit's suppression file calls an OpenROAD command, so the message is suppressed here by number.
sta::suppress_msg_id 1212
source flow/kit.tcl

proc result {args} {
  puts "flat [join $args]"
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc level_of {name} {
  set instance [lindex [split $name /] 0]
  if {[dict exists $::partitions $instance]} {
    return $instance
  }
  return top
}

# Inputs
set inputs [list $sdc]
foreach level $levels {
  set netlist($level) $build/$level/final/$level.v
  set spef($level) $build/$level/final/$level.spef
  lappend inputs $netlist($level) $spef($level)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# Libraries
# The SRAM has one typical view, read at every corner.
foreach lib [concat [liberty_files $corner [array names vt_tag]] $sram_lib] {
  read_liberty $lib
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "the Liberty time unit is not 1 ps"
}

# Netlists, linked flat
foreach level $levels {
  read_verilog $netlist($level)
}
link_design crux_pmu

# Parasitics, every partition copy from its level's one file
read_spef $spef(crux_pmu)
foreach {instance level} $partitions {
  read_spef -path $instance $spef($level)
}

# Annotation
# A driver whose net reaches no load has no wire to extract, so it is counted apart and not failed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set dangling 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    error "unannotated driver $name not found in the netlist"
  }
  set loads 0
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {$pin ne $driver && [$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      incr loads
    }
  }
  $connected finish
  if {$loads} {
    incr unannotated
    puts "unannotated driver $name with $loads loads"
  } else {
    incr dangling
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found] || $found != $unannotated + $dangling} {
  error "report_parasitic_annotation gave an unexpected report:\n$annotation"
}
result $mode $corner unannotated $unannotated dangling $dangling

# Constraints, as sign-off reads them after the clock tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# In shift mode OpenSTA stops the clock at every gate whose SE is held at 1, which would leave the registers
# behind the gates untimed. scan_en is freed here instead, so both the shift and the capture paths are timed
# at the shift clock, which covers what the mode needs.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# The SRAM has a typical view only, so its delays take 10% each way, as in the partitions' own constraints.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Endpoints without a check and registers without a clock
sta::redirect_string_begin
check_setup -no_clock -unconstrained_endpoints
set setup_messages [sta::redirect_string_end]
foreach {key pattern} {unclocked {(\d+) unclocked register} unconstrained {(\d+) unconstrained endpoint}} {
  if {![regexp $pattern $setup_messages -> setup_count($key)]} {
    set setup_count($key) 0
  }
}
if {[regexp -all {Warning} $setup_messages] != ($setup_count(unclocked) > 0) + ($setup_count(unconstrained) > 0)} {
  error "check_setup gave an unexpected report:\n$setup_messages"
}
result $mode $corner unclocked $setup_count(unclocked) unconstrained $setup_count(unconstrained)

# Slack and path counts
# A path's pins run from its end back through the launch clock tree, which starts at the top for every path.
# The data path is cut at the launching register's clock pin, and the levels it touches decide whether it
# crosses a boundary.
proc data_path {end} {
  set touched {}
  foreach pin [[$end path] pins] {
    set name [get_full_name $pin]
    dict set touched [level_of $name] 1
    if {[sta::is_clock $pin]} break
  }
  list $name [dict keys $touched]
}

set checks [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]
foreach {check side} $checks {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    result $mode $corner ${check}_wns_ps none ${check}_tns_ps none
    continue
  }
  result $mode $corner ${check}_wns_ps [ps $worst] ${check}_tns_ps [ps $total]

  foreach kind {inside crossing} {
    set count($kind) 0
    set violating($kind) 0
    set least($kind) none
  }
  set rank 0
  foreach end $ends {
    set slack [$end slack]
    lassign [data_path $end] start touched
    set kind [expr {[llength $touched] > 1 ? "crossing" : "inside"}]
    incr count($kind)
    if {$slack < 0} {
      incr violating($kind)
    }
    if {$least($kind) eq "none"} {
      set least($kind) [ps $slack]
    }
    if {[incr rank] <= 5} {
      result $mode $corner $check path $rank slack_ps [ps $slack] from $start \
        to [get_full_name [$end pin]] $kind [join [lsort $touched] ,]
    }
  }
  result $mode $corner $check paths \
    inside $count(inside) violating $violating(inside) worst_ps $least(inside) \
    crossing $count(crossing) violating $violating(crossing) worst_ps $least(crossing)

  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/$mode.$corner.$check.rpt
}

# Paths between the clock domains
# The functional constraints widen the uncertainty of every path between core_clk and axi_clk by the pins' skew
# window. Each direction's worst path gives the uncertainty that it was timed with, as its report prints it.
if {$mode eq "func"} {
  foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
    foreach {check side} $checks {
      sta::redirect_string_begin
      report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side -format full
      set text [sta::redirect_string_end]
      if {![string match "*Startpoint*" $text]} {
        result $mode $corner domains $launch $capture $check none
        continue
      }
      if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:inter-clock|clock) uncertainty} $text -> uncertainty]
          || ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
        error "unparsed path report from $launch to $capture:\n$text"
      }
      result $mode $corner domains $launch $capture $check \
        uncertainty_ps [ps [sta::time_ui_sta [expr {abs($uncertainty)}]]] slack_ps [ps [sta::time_ui_sta $slack]]
    }
  }
}

# Clock arrival at the sinks
# Insertion is the late arrival at the slow corner with its derate. Skew is the largest spread of that arrival
# over every sink of a clock, whether or not the sinks share a path, so it bounds the skew of any timed pair.
proc clock_sinks {} {
  set sinks [all_registers -clock_pins]
  foreach memory [get_lib_cells -filter is_memory */*] {
    foreach macro [get_cells -hierarchical -filter "ref_name == [get_name $memory]"] {
      foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[llength [get_property $pin clocks]] && $pin ni $sinks} {
          lappend sinks $pin
        }
      }
    }
  }
  return $sinks
}

proc spread {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  list $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc one {time} {
  format %.1f $time
}

# A partition's clock entry is taken as the earliest leaf load behind its clk pin.
proc clock_entry {instance} {
  set net [sta::find_net $instance/clk]
  if {$net eq "NULL"} {
    error "no net $instance/clk"
  }
  set times {}
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_leaf] && [$pin is_load] && [level_of [get_full_name $pin]] eq $instance} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  $connected finish
  if {![llength $times]} {
    error "no cell behind $instance/clk"
  }
  tcl::mathfunc::min {*}$times
}

proc measure_clocks {} {
  set unclocked 0
  set arrivals {}
  foreach pin [clock_sinks] {
    set clocks [get_property $pin clocks]
    switch [llength $clocks] {
      0 { incr unclocked; continue }
      1 {}
      default { error "[get_full_name $pin] is reached by [llength $clocks] clocks" }
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string match -nocase *inf* $arrival]} {
      incr unclocked
      continue
    }
    set latency [expr {$arrival - [sta::time_sta_ui [$clocks time rise]]}]
    dict lappend arrivals [get_name $clocks] [list [level_of [get_full_name $pin]] $latency]
  }
  result clock unclocked_sinks $unclocked

  foreach clock [lmap object [all_clocks] { get_name $object }] {
    if {![dict exists $arrivals $clock]} {
      result clock $clock sinks 0
      continue
    }
    set by_level {}
    set all {}
    foreach entry [dict get $arrivals $clock] {
      lassign $entry level time
      dict lappend by_level $level $time
      lappend all $time
    }
    lassign [spread $all] low high
    result clock $clock insertion_ps [one $high] skew_ps [one [expr {$high - $low}]] sinks [llength $all]

    # Per level, for the specification's split of the budget
    set entries {}
    set partition_times {}
    set tree 0
    set partition_spread 0
    set top_mean {}
    foreach level [lsort [dict keys $by_level]] {
      set times [dict get $by_level $level]
      lassign [spread $times] low high mean
      set line [list clock $clock level $level sinks [llength $times] insertion_ps [one $high] \
        spread_ps [one [expr {$high - $low}]] mean_ps [one $mean]]
      if {$level eq "top"} {
        set top_mean $mean
        result {*}$line
        continue
      }
      set entry [expr {[clock_entry $level] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
      lappend entries $entry
      lappend partition_times {*}$times
      set tree [expr {max($tree, $high - $entry)}]
      set partition_spread [expr {max($partition_spread, $high - $low)}]
      result {*}$line entry_ps [one $entry] tree_ps [one [expr {$high - $entry}]]
    }
    if {![llength $entries]} continue
    lassign [spread $entries] low high
    set offset none
    if {$top_mean ne ""} {
      set offset [one [expr {abs($top_mean - [lindex [spread $partition_times] 2])}]]
    }
    result clock $clock split trunk_ps [one $high] entry_skew_ps [one [expr {$high - $low}]] tree_ps [one $tree] \
      partition_spread_ps [one $partition_spread] top_offset_ps $offset
  }
}

if {$mode eq "func" && $corner eq "SS"} {
  measure_clocks
}
