source flow/views_setup.tcl
source scripts/signoff_run.tcl

set run $::env(TIMING_RUN)
set corner $::env(TIMING_CORNER)
if {$corner ni {SS FF}} {
    error "timing_summary: corner $corner is neither SS nor FF"
}
load_signoff_run $run $corner timing_summary

# setup at the slow corner, hold at the fast one
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set prefix "timing_summary $corner $check: "

# cells passed from the startpoint on, the launching register included; a full adder whose carry output
# drives its own sum is one cell
proc stage_count {path} {
    set cells {}
    foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            lappend cells [regsub {/[^/]+$} [get_full_name $pin] ""]
        }
    }
    return [llength [lsort -unique $cells]]
}

# by unit
# Every timed endpoint is taken once, with its worst path, and counted under the unit whose cells hold it.
# Endpoints outside the units (top-level registers and the lane array's clock gate) and output ports stand
# in rows of their own.
set units {u_pixel_in u_cost u_pyramid u_bank_store u_lane_array u_backtrack u_chain u_frame_ctrl}
set rows [concat $units top outputs]
set worst [dict create]
foreach row $rows {
    dict set count $row 0
    dict set failing $row 0
    dict set negative $row 0.0
}
foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set row outputs
    } elseif {![regexp {^(u_[a-z_]+)\.} $name -> row] || $row ni $units} {
        set row top
    }
    set slack [get_property $path slack]
    dict incr count $row
    if {![dict exists $worst $row] || $slack < [lindex [dict get $worst $row] 0]} {
        dict set worst $row [list $slack $name]
    }
    if {$slack < 0} {
        dict incr failing $row
        dict set negative $row [expr {[dict get $negative $row] + $slack}]
    }
}

puts [format "%s%-14s %9s %9s %10s %9s  %s" $prefix unit endpoints failing tns_ps worst_ps "worst endpoint"]
set total_failing 0
set total_negative 0.0
foreach row $rows {
    if {[dict get $count $row] == 0} {
        error "timing_summary: $row has no timed path"
    }
    lassign [dict get $worst $row] slack name
    puts [format "%s%-14s %9d %9d %10.1f %9.1f  %s" $prefix $row [dict get $count $row] [dict get $failing $row] \
        [dict get $negative $row] $slack $name]
    incr total_failing [dict get $failing $row]
    set total_negative [expr {$total_negative + [dict get $negative $row]}]
}
puts [format "%s%-14s %9s %9d %10.1f" $prefix total "" $total_failing $total_negative]

# by port prefix
# The prefix is the port name up to its first underscore, inputs and outputs apart. The clock and the
# scan ports are left out, and the ports in TIMING_PORTS get rows of their own as well.
set groups [dict create]
foreach {direction ports} [list in [all_inputs -no_clocks] out [all_outputs]] {
    foreach port $ports {
        set name [get_full_name $port]
        if {![regexp {^[^_]+_} $name group]} {
            set group $name
        }
        if {$group eq "scan_"} continue
        dict lappend groups "$group $direction" $port
    }
}
set named [expr {[info exists ::env(TIMING_PORTS)] ? $::env(TIMING_PORTS) : "req_tready pix_tvalid"}]
foreach name $named {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
        error "timing_summary: no port $name"
    }
    dict set groups "$name [expr {[get_property $port direction] eq "input" ? "in" : "out"}]" $port
}

puts [format "%s%-16s %6s %8s %6s  %s" $prefix ports count slack_ps stages "startpoint -> endpoint"]
dict for {group ports} $groups {
    set side [expr {[lindex $group 1] eq "in" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths $side $ports -path_delay $delay] 0]
    if {$path eq ""} {
        error "timing_summary: no $check path [expr {$side eq "-from" ? "from" : "to"}] $group"
    }
    puts [format "%s%-16s %6d %8.1f %6d  %s -> %s" $prefix $group [llength $ports] [get_property $path slack] \
        [stage_count $path] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
