# rules that the scan stitcher and the floorplan check share

# a synchronizer's first stage, which no chain may end on, since sign-off's crossings check
# fails it. the data and the reset synchronizers (rtm_sync, rtm_reset_sync) both name their
# first stage stage1, a bus where the synchronizer is wider than one bit, as
# u_apb_reset.stage1$_DFF_P_ or u_cdc_control.u_ctrl_sync.stage1\[3\]$_SDFF_PN0_
proc sync_first_stage {name} {
  return [regexp {(^|\.)stage1(\\?\[[0-9]+\\?\])?(\$|$)} $name]
}
