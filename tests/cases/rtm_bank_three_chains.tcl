# three chains where the bank has four, so a quarter of the scan flops are on no traced chain
source flow/rtm_bank.tcl
set scan_groups {clk 3}
