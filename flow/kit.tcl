# ASAP7 views and kit-wide settings

set kit $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set sram_lef $kit/lef/fakeregfile_128x64.lef
set sram_lib $kit/lib/NLDM/fakeregfile_128x64.lib
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Vt flavours by file tag and cell suffix
array set vt_tag {L LVT R RVT SL SLVT}

proc cell_lefs {vts} {
  global kit
  lmap vt $vts { string cat $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
}

proc liberty_files {corner vts} {
  global kit vt_tag
  set dir $kit/lib/NLDM
  set files {}
  foreach vt $vts {
    set tag $vt_tag($vt)
    lappend files $dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  return $files
}

# Cells kept out of mapping and repair
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin, and latches have none either.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
set synth_dont_use_cells [concat $dont_use_cells SDF* ICG*]

# Scan twins of the mapped flops
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# Track offset and pitch of the pin layers, as the platform makes them
array set track {M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
array set pin_width {M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}
