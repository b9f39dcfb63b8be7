export L_UTILIZATION = 60
export L_MARGIN = 2.16
export PIN_CHANNEL = 10
export MAX_ROUTING_LAYER = M9
export SCAN_NOT_LAST = *stage1_q*
