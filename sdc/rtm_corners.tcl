# the corners of this session: sign-off loads one (SIGNOFF_CORNER), the flow one (CORNER, else
# SS) or the slow and the fast together (REPAIR_CORNERS)
proc rtm_session_corners {} {
  foreach name {REPAIR_CORNERS SIGNOFF_CORNER CORNER} {
    if {[info exists ::env($name)]} {
      return $::env($name)
    }
  }
  return SS
}

# the one corner whose figures a session uses for a check that binds at one corner: the session's
# own, or FF where the slow and the fast corner are loaded together
proc rtm_hold_corner {} {
  set corners [rtm_session_corners]
  if {"FF" in $corners} {
    return FF
  }
  return [lindex $corners 0]
}
