# Electrical limit report

# The SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the picofarad, so every load
# breaks it. Its delay tables end at 0.064 pF, which is the limit meant, so the report holds these pins to that instead.
set sram_output_limit 0.064

# Report the slew, fanout and capacitance violators to a channel, with the SRAM read data pins against sram_output_limit
# Return the count of capacitance violators printed.
proc report_electrical {{channel stdout}} {
    global sram_master sram_output_limit
    with_output_to_variable text { report_check_types -max_slew -max_fanout -violators }
    puts -nonewline $channel $text

    # Name the SRAM read data pins
    set sram_pins {}
    foreach pin [get_pins -hierarchical */A_DOUT*] {
        if {[get_property [get_property $pin instance] ref_name] eq $sram_master} { dict set sram_pins [get_full_name $pin] 1 }
    }
    if {![dict size $sram_pins]} { error "report electrical: no A_DOUT pin of $sram_master found" }

    # Sort the capacitance violators
    with_output_to_variable text { report_check_types -max_capacitance -violators -digits 4 }
    set violators {}
    set worst 0.0
    set worst_pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*$|^max capacitance$|^Pin\s+Limit\s+Cap\s+Slack$|^-+$} $line]} continue
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit load slack]} {
            error "report electrical: cannot read the line '$line'"
        }
        if {![dict exists $sram_pins $pin]} {
            lappend violators $line
            continue
        }
        if {$load > $worst} {
            set worst $load
            set worst_pin $pin
        }
        if {$load > $sram_output_limit} {
            lappend violators [format "%-40s %9.4f %9.4f %9.4f (VIOLATED)" $pin $sram_output_limit $load [expr {$sram_output_limit - $load}]]
        }
    }

    # Print the SRAM pins' figure, then every violator
    puts $channel "max capacitance"
    puts $channel [format "SRAM read data: %d A_DOUT pins held to %.4f pF, the end of the SRAM's delay tables, in place of the Liberty's 6.4e-14 pF (largest load %.4f pF%s)" \
        [dict size $sram_pins] $sram_output_limit $worst [expr {$worst_pin eq "" ? "" : " at $worst_pin"}]]
    if {[llength $violators]} {
        puts $channel [format "%-40s %9s %9s %9s" Pin Limit Cap Slack]
        foreach line $violators { puts $channel $line }
    }
    puts $channel "max capacitance: [llength $violators] violators"
    llength $violators
}
