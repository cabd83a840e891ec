# Layout picture of a level, from the DEF of a stage
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(PNR_LEVEL)
set out $::env(PNR_OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "irc_top"} {
  read_lef $platform/lef/fakeram7_256x32.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  read_lef $::env(PNR_TILE_VIEWS)/irc_tile.lef
}
set stage detail_place
if {[info exists ::env(PNR_STAGE)] && $::env(PNR_STAGE) ne ""} {
  set stage $::env(PNR_STAGE)
}
read_def $out/$stage.def
set resolution [expr {$level eq "irc_top" ? 0.7 : 0.2}]
if {[info exists ::env(PNR_RESOLUTION)] && $::env(PNR_RESOLUTION) ne ""} {
  set resolution $::env(PNR_RESOLUTION)
}
save_image -resolution $resolution $::env(PNR_IMAGE)
