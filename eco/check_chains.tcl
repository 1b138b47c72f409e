# Scan chain check of a routed database

source flow/settings.tcl
source flow/scan_trace.tcl
read_db $::env(CHAINS_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHAINS_CASE)] && $::env(CHAINS_CASE) ne ""} {
    puts "check chains: applying $::env(CHAINS_CASE)"
    source $::env(CHAINS_CASE)
}
set findings 0
proc judge {ok text} {
    puts [format "  %-4s  %s" [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} { incr ::findings }
}

# Find the scan input that a net feeds, through buffers, delay cells and pairs of inverters
proc scan_sink {net} {
    set queue [list [list $net 0]]
    for {set i 0} {$i < [llength $queue]} {incr i} {
        lassign [lindex $queue $i] item inverted
        foreach iterm [$item getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {!$inverted && (($pin eq "SCD" && [regexp {^sg13g2_sdfrbpq_} $master]) || ($pin eq "D" && $master eq $::lockup_master))} {
                return $inst
            }
            if {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master kind]} {
                set output [[$inst findITerm [expr {$kind eq "sg13g2_inv_" ? "Y" : "X"}]] getNet]
                if {$output ne "NULL"} { lappend queue [list $output [expr {$inverted ^ ($kind eq "sg13g2_inv_")}]] }
            }
        }
    }
    return ""
}

# Trace each chain and compare it with the stitching report
set listed {}
set in [open $::env(CHAINS_LIST)]
while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    dict set listed [lindex $words 1] [lrange $words 4 end]
}
close $in
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdfrbpq?_\d$} [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
puts "check chains: [dict size $scan_flops] scan flops in $::env(CHAINS_DB)"
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    set names {}
    set count 0
    set clock ""
    set mixed 0
    set after_latch 0
    while {[set next [scan_sink $net]] ne ""} {
        lappend names [$next getName]
        if {[llength $names] > [dict size $scan_flops] + $scan_chains} break
        if {[[$next getMaster] getName] eq $lockup_master} {
            set after_latch 1
        } else {
            dict incr scan_flops [$next getName]
            incr count
            set this [clock_of $next]
            if {$clock ne "" && $this ne $clock && !$after_latch} { incr mixed }
            set clock $this
            set after_latch 0
            set tail $next
        }
        set net [[$next findITerm Q] getNet]
    }
    lappend lengths $count
    set reaches [expr {$count > 0 && [lindex [net_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] 1] eq [$tail getName]}]
    set ends_on_first [expr {$count > 0 && [first_stage $tail]}]
    judge [expr {$reaches && $mixed == 0 && !$ends_on_first}] \
        "chain $chain: $count flops from scan_in\[$chain\] to scan_out\[$chain\], $mixed clock changes without a lockup latch, [expr {$ends_on_first ? "ends" : "does not end"}] on a synchronizer's first stage"
    judge [expr {[dict exists $listed $chain] && [dict get $listed $chain] eq $names}] "chain $chain in the order of the stitching report"
}
set once [llength [lmap {name uses} $scan_flops { if {$uses != 1} continue; set name }]]
judge [expr {$once == [dict size $scan_flops]}] "each of [dict size $scan_flops] scan flops on exactly one chain ($once)"
judge [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chains balanced ($lengths)"

if {$findings > 0} {
    puts "check chains: FAIL, $findings findings"
    exit 1
}
puts "check chains: PASS"
