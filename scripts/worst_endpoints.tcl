# The worst setup endpoints at SS in mode func on a sign-off run's layout and parasitics, one line each
# with the unit, the slack, the logic stages and the clock arrivals at both registers.
set run $::env(ENDPOINTS_RUN)
set count [expr {[info exists ::env(ENDPOINTS_COUNT)] ? $::env(ENDPOINTS_COUNT) : 10}]
source flow/setup.tcl
read_kit_liberty
read_db $run/layout/final.odb
set spef $run/parasitics/SS.spef
if {![file exists $spef]} {
    error "worst_endpoints: no $spef"
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc constraints/func.sdc

proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} { return $unit }
    return top
}

sta::redirect_string_begin
report_checks -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -format full -digits 1
set text [sta::redirect_string_end]

# one record a path: its ends, the cells that it passes (the launching register included), both clock
# arrivals, the pessimism given back on their common part, and the slack
set rows {}
foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> startpoint]} {
        set cells -1
        set clocks {}
        set common 0.0
    } elseif {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
    } elseif {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+ [\^v] \S+ \(\S+\)$} $line]} {
        incr cells
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> delay]} {
        lappend clocks $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> delay]} {
        set common $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
        if {$cells < 1 || [llength $clocks] != 2} {
            error "worst_endpoints: cannot read the path to $endpoint"
        }
        lappend rows [list $slack $cells {*}$clocks $common $endpoint $startpoint]
    }
}
if {[llength $rows] != $count} {
    error "worst_endpoints: read [llength $rows] paths of $count"
}

puts [format "%-5s %-14s %8s %6s %9s %10s %7s  %s" rank unit slack_ps cells launch_ps capture_ps crpr_ps \
    "endpoint (startpoint)"]
set rank 0
foreach row $rows {
    lassign $row slack cells launch capture common endpoint startpoint
    puts [format "%-5d %-14s %8.1f %6d %9.1f %10.1f %7.1f  %s (%s)" [incr rank] [unit_of $endpoint] $slack $cells \
        $launch $capture $common $endpoint $startpoint]
}
