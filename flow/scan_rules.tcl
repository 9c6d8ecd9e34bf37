# rules that the scan stitcher and the floorplan check share

# a synchronizer's first stage, which no chain may end on, since sign-off's crossings check
# fails it. the data and the reset synchronizers (rtm_sync, rtm_reset_sync) both name their
# first stage stage1, as u_apb_reset.stage1 or u_req_sync.stage1
proc sync_first_stage {name} {
  return [regexp {(^|\.)stage1(\$|$)} $name]
}
