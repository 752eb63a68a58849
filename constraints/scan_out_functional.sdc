# Scan outputs outside shift

# The last flop of each chain drives scan_out in every mode, but the tester strobes it only
# while shifting. Outside shift nothing reads it against a clock, so its path to the pad is
# bounded like the interrupt's, and hold, which means nothing there, is dropped.
set_max_delay 8.68 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
