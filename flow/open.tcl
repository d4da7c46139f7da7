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
foreach lib [concat [liberty_files SS $vt_flavours] $sram_lib] {
  read_liberty $lib
}
foreach view $::env(VIEWS) {
  read_liberty $view.lib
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
tee -variable sdc_messages [list read_sdc $::env(SDC)]
if {[regexp -line {^.*\[WARNING [A-Z]+-[0-9]+\].*$} $sdc_messages warning]} {
  error "constraints $::env(SDC): $warning"
}

# The flow leaves scan_en free, which the functional SDC holds low, so that its tree is buffered and the shift
# paths get hold repair too. No mode switches scan_en at the functional rate, so its setup is not timed here.
# A check that must see the constraints as sign-off reads them sets signoff_constraints first.
if {![info exists signoff_constraints]} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# Wire parasitics and cell choice
source $kit/setRC.tcl
set_dont_use $dont_use_cells
