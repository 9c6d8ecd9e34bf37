# minimum delays at the bank ports, as the specification (Budgets, Banks) derives them: a spine
# register's clock-to-output, less its clock's 15 ps balance to the bank's port registers and the
# early and late difference of both clock paths below the end of the leg, at the inputs; that
# balance and difference and a spine flop's hold time at the outputs. the 8 ps hold uncertainty
# comes on top. {clock-to-output difference hold} in ps at each corner
source sdc/rtm_corners.tcl
set rtm_bank_boundary {SS {59.2 41.0 9.2} TT {41.7 31.0 6.5} FF {31.0 25.0 6.4}}

# {input output} minimum delays at a corner. an input minimum above 0 (3.2 ps at SS) is taken as
# 0, the most that a partition budget may give in sign-off
proc rtm_bank_minimum_delays {corner} {
  lassign [dict get $::rtm_bank_boundary $corner] clock_to_output difference hold
  return [list [expr {min(0.0, $clock_to_output - 15 - $difference)}] [expr {-(15 + $difference + $hold)}]]
}
