# LIBRARIES OF ONE CORNER
# The macro views are typical only, so the same file serves both corners.
set platform [file join $::env(FLOW_HOME) platforms asap7]
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  error "CORNER must be SS or FF, not $corner"
}

set nldm [file join $platform lib NLDM]
foreach vt {LVT SLVT} {
  read_liberty [file join $nldm asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [file join $nldm asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
  read_liberty [file join $nldm asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [file join $nldm asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [file join $nldm asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty [file join $nldm $macro.lib]
}
