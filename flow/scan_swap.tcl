# Scan flops in place of the mapped flops
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Each flop is replaced by its twin of the same drive and Vt, under the same name, with the enable on scan_en.
# The pins differ, so the instance is made afresh. The scan input stays open until the chains are stitched after
# global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF[HL]QNx[0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> flop suffix]} continue
  set twin [$db findMaster [dict get $scan_twin $flop]_$suffix]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops swapped in: $swapped"

# Every flop must now have a twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    error "flop [$inst getName] ([$master getName]) stays out of scan"
  }
}

global_connect
write_db $out/4_scan_swap.odb
