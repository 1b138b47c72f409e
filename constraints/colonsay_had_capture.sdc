# Colonsay-HAD scan capture mode
#
# The shift mode's clocks, budgets and held test mode and resets, with scan
# enable free: it falls after the last shift edge and rises after the capture
# edge, so its tree to the scan multiplexers is timed at 25 MHz against both
# clocks, at both corners.

set ::scan_capture 1
source [file join [file dirname [info script]] colonsay_had_shift.sdc]
