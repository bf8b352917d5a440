# Setup timing of a placed database (TIMING_DATABASE) at the slow corner with the
# functional constraints, by the unit of each endpoint: its worst slack, its failing
# endpoints and their sum, and its worst path.
if {![info exists ::env(TIMING_DATABASE)] || ![file readable $::env(TIMING_DATABASE)]} {
    error "unit_timing: can't read the database named by TIMING_DATABASE"
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DATABASE)
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns -max

proc unit_of {pin} {
    set path [split [get_full_name $pin] /]
    switch [llength $path] {
        1 { return "port [regsub {\[.*} [lindex $path 0] {}]" }
        2 { return top }
        default { return [lindex $path 0] }
    }
}

set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set count {}
set total_count {}
set tns {}
set worst {}
foreach path_end $ends {
    set unit [unit_of [$path_end pin]]
    set slack [$path_end slack]
    dict incr count $unit 0
    dict incr total_count $unit
    if {$slack < 0} {
        dict incr count $unit
        dict set tns $unit [expr {([dict exists $tns $unit] ? [dict get $tns $unit] : 0.0) + $slack}]
    }
    if {![dict exists $worst $unit]} {
        dict set worst $unit $path_end
    }
}

set total 0.0
dict for {unit value} $tns {
    set total [expr {$total + $value}]
}
puts [format "slow corner: %d endpoints, TNS %.1f ps" [llength $ends] [sta::time_sta_ui $total]]
puts [format "%-20s %9s %8s %10s %10s  %s" unit endpoints failing wns_ps tns_ps "worst endpoint"]
foreach unit [dict keys $worst] {
    set path_end [dict get $worst $unit]
    puts [format "%-20s %9d %8d %10.1f %10.1f  %s" $unit [dict get $total_count $unit] [dict get $count $unit] \
        [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [expr {[dict exists $tns $unit] ? [dict get $tns $unit] : 0.0}]] \
        [get_full_name [$path_end pin]]]
}
# Path ends don't outlive the next search, so the endpoints are taken first.
set endpoints [dict map {unit path_end} $worst {$path_end pin}]
dict for {unit pin} $endpoints {
    puts "\nWORST PATH INTO $unit"
    report_checks -path_delay max -scenes slow -to $pin -digits 1
}
