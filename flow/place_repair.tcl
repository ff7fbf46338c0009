# Timing repair after placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
global_connect
report_worst_slack -max
report_tns
