# Opens a stage: views at the slow corner, the previous checkpoint and the functional constraints

set flow $::env(FLOW_DIR)
set level $::env(LEVEL)
set out $::env(OUT)
source $flow/kit.tcl
source $flow/levels/$level.tcl
set_thread_count $::env(THREADS)
source $kit/liberty_suppressions.tcl

# Physical views
read_lef $tech_lef
foreach lef [cell_lefs $vt_flavours] {
  read_lef $lef
}
read_lef $sram_lef
foreach view $::env(VIEWS) {
  read_lef $view.lef
}

# Timing views
# A stage that repairs hold loads the fast corner beside the slow one. The partitions' views come one file a
# corner, each written in a session of its own.
set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach lib [concat [liberty_files $corner $vt_flavours] $sram_lib] {
    read_liberty {*}$scope $lib
  }
  foreach view $::env(VIEWS) {
    read_liberty {*}$scope $view.$corner.lib
  }
}

# Design
if {[file extension $::env(INPUT)] eq ".v"} {
  read_verilog $::env(INPUT)
  link_design $level
} else {
  read_db $::env(INPUT)
}

# Constraints
# A warning while the SDC is read (an object that matches nothing, a bad option) stops the stage.
# The flow leaves scan_en free, which the functional SDC holds low, so that its tree is buffered and the shift
# paths get hold repair too. No mode switches scan_en at the functional rate, so its setup is not timed here.
# A check that must see the constraints as sign-off reads them sets signoff_constraints first. Once the clock
# tree is built the SDC is read again, so that the port budgets count from the tree's mean arrival.
# Flow sessions tighten every port budget by flow_budget_margin (ps), over the spread of the budgets' reference
# register between the flow and sign-off (see the constraints). A check that reads the constraints as sign-off
# does and a timing view take the budgets as written.
set flow_budget_margin 15
proc read_constraints {} {
  if {[info exists ::signoff_constraints] || [info exists ::timing_view]} {
    unset -nocomplain ::budget_margin
  } else {
    set ::budget_margin $::flow_budget_margin
  }
  tee -variable sdc_messages [list read_sdc $::env(SDC)]
  if {[regexp -line {^.*\[WARNING [A-Z]+-[0-9]+\].*$} $sdc_messages warning]} {
    error "constraints $::env(SDC): $warning"
  }
  if {![info exists ::signoff_constraints]} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  }
}
read_constraints

# Wire parasitics and cell choice
source $kit/setRC.tcl
set_dont_use $dont_use_cells

# Placement padding
# A free site either side of every cell gives the router room for its pin access on M1 and M2.
set_placement_padding -global -left $placement_padding -right $placement_padding
