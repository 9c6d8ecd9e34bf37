# data srams mirrored, so their pins would face the east edge
source flow/rtm_bank.tcl
set data_orient MY
set macro_orient($data_ram) $data_orient
