# Power grid
source $::env(FLOW_DIR)/open.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
foreach {lower upper cut_pitch} $strap_connections {
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# Macros
# Each macro grid may add straps over its cells and joins the layers that it lists (an SRAM's M4 stripes to M5
# straps over it, a partition's M6 supply pins to the top's M7).
foreach {name cells strap connections} $macro_grids {
  define_pdn_grid -name $name -macro -cells $cells -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
  if {[llength $strap]} {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  foreach {lower upper cut_pitch} $connections {
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid $name -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

pdngen

# Checks
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $out/3_power_grid.odb
