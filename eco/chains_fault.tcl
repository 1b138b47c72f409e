# Chain fault: the tenth flop of chain 3 takes its scan input from the eighth, so the ninth drops off
set in [open $::env(CHAINS_LIST)]
while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 1] == 3} { set order [lrange $words 4 end] }
}
close $in
set eighth [$block findInst [lindex $order 7]]
set tenth [$block findInst [lindex $order 9]]
set pin [$tenth findITerm SCD]
set net [$pin getNet]
$net setDoNotTouch 0
$pin disconnect
[[$eighth findITerm Q] getNet] setDoNotTouch 0
$pin connect [[$eighth findITerm Q] getNet]
puts "check chains: [lindex $order 9] now follows [lindex $order 7]"
