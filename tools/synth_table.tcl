# Synthesis figures as a table

lassign $argv report table
set cells 0
set plain 0
set flops 0
set gates 0
set logic_area 0.0
set macro_area 0.0
set macros 0
set in [open $report]
while {[gets $in line] >= 0} {
    if {![regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count area name]} continue
    if {[string match RM_* $name]} {
        incr macros $count
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {![string match sg13g2_* $name]} continue
    incr cells $count
    set logic_area [expr {$logic_area + $area}]
    if {![regexp {^sg13g2_(buf|tie)} $name]} { incr plain $count }
    if {[regexp {^sg13g2_s?dfrbp} $name]} { incr flops $count }
    if {[regexp {^sg13g2_(s?lgcp)} $name]} { incr gates $count }
}
close $in

set rows [list \
    [list "cells" $cells] \
    [list "cells without buffers and ties" $plain] \
    [list "flip-flops" $flops] \
    [list "clock gates" $gates] \
    [list "cell area (um2)" [format %.0f $logic_area]] \
    [list "SRAMs" $macros] \
    [list "SRAM area (um2)" [format %.0f $macro_area]] \
    [list "total area (um2)" [format %.0f [expr {$logic_area + $macro_area}]]]]
set out [open $table w]
puts $out "Synthesis\n=========\n"
puts $out "Synthesis at the slow corner (1.08 V, 125 C), before scan insertion, for clk_core at $::env(HAD_GRADE) MHz.\n"
set rule "==============================  =========="
puts $out $rule
puts $out [format "%-30s  %10s" figure value]
puts $out $rule
foreach row $rows { puts $out [format "%-30s  %10s" {*}$row] }
puts $out $rule
close $out
foreach row $rows { puts [format "synthesis: %-30s %s" {*}$row] }
