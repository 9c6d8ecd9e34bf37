[[coverage.exclude]]
module = "rtm_counters"
text = ["default: read_value = '0;"]
reason = "the read index is loaded only from a counter address, which decodes to indices 0 to 5"

[[coverage.exclude]]
module = "rtm_freeze"
text = ["default: begin"]
reason = "the stack return phase is reset to IDLE and only ever written with its five named codes"

[[coverage.exclude]]
module = "rtm_xmq"
text = ["default: begin"]
reason = "every queue entry state is reset to FREE and only ever written with its five named codes"
