# Synthesis of one level at the slow corner
yosys -import

set flow $::env(FLOW_DIR)
set level $::env(LEVEL)
set out $::env(OUT)
source $flow/kit.tcl
source $flow/levels/$level.tcl

# Cell views
set libs [liberty_files SS $vt_flavours]
foreach lib [concat $libs $sram_lib] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Design
# Arrays become registers, since every memory of the design is an SRAM macro.
set slang_args [list --top $level --ignore-assertions --no-implicit-memories]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FILES)
hierarchy -check -top $level
yosys proc

# Keep the registers that the RTL marks (* keep *)
# Synthesis merges equal registers, and the attribute sits on the wire, not on its driver.
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i

# Generic synthesis, flattened below the level
# The Kogge-Stone carry unit keeps the 48-bit counter adds short.
synth -top $level -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $level -flatten -run fine: -noabc
opt -purge

# Register names
# Each flop takes the name of the bit that it drives, so reports and equivalence see the RTL's registers.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Flops
# Only the first flavour's flops are used, so the clock tree and flops share one Vt.
set dont_use_args {}
foreach pattern $synth_dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [liberty_files SS [lindex $vt_flavours 0]] end] {*}$dont_use_args
opt
setundef -zero

# Logic mapping
set primary [lindex $vt_flavours 0]
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$primary"
# The load is four BUFx2 inputs.
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -script $flow/abc.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $abc_delay_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

# Partitions stay black boxes
# The frontend puts their local parameters on each instance, which a netlist of hardened blocks must not carry.
foreach module $blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# Reports and netlist
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args -liberty $sram_lib
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
