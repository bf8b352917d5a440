set step handoff_sdc
source [file join [file dirname [info script]] handoff_corner.tcl]

# The committed SDC reads the sign-off helper, which turns each port budget into
# a delay from the register nearest the mean clock arrival at this corner. The
# view is that SDC as the timer holds it, in plain commands.
proc write_view {} {
    set corner [read_corner]
    set sdc [readable HANDOFF_SDC]
    set view [setting HANDOFF_SDC_VIEW]
    file mkdir [file dirname $view]

    read_sdc $sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $view.partial

    set input [open $view.partial]
    set body [read $input]
    close $input
    set output [open $view w]
    puts $output "# [file tail $sdc] at $corner on [file tail [setting HANDOFF_DATABASE]], written by write_sdc"
    puts $output "# Times in ps and capacitances in fF, as in the ASAP7 libraries."
    puts -nonewline $output $body
    close $output
    file delete $view.partial
    puts "SDC view written to $view"
}

if {[catch write_view message]} {
    fail $message
}
