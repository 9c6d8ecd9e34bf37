# the top's settings with channels of 12 um, which place the north banks 2.07 um higher
set stream [open flow/rtm.tcl]
set settings [read $stream]
close $stream
if {![regsub -line {^set channel .*$} $settings {set channel 12.0} settings]} {
  error "flow/rtm.tcl sets no channel"
}
eval $settings
