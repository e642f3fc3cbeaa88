# settings come from SYNTH_* in the environment, as tools.mk sets them

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# slow corner, every Vt flavour; the macros come last because the first file sets ps and fF
foreach vt $::env(SYNTH_VT) {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, so flops stay on DFFHQN, which the placement swaps to SDFH
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICGx*DC_*]

# registers pair by name with the RTL, and none flips polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay whole so that cells can be counted by unit; their ports are registered
set_keep_hierarchy $::env(SYNTH_UNITS)

# the SRAMs stay instances of their Liberty cells, whatever simulation model the file list holds
set options {}
foreach setting $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $setting
}
foreach macro $::env(SYNTH_MACROS) {
    lappend options -blackbox $macro
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates on the register enables of the gated units; the test pin is tied low here and put on
# scan_en at placement
if {[llength $::env(SYNTH_GATED_UNITS)]} {
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_GATE_MIN_BITS) {*}$::env(SYNTH_GATED_UNITS)
}

synthesize -stages $out/stages
report_results > $out/results.rpt
report_checks -path_count 20 > $out/checks.rpt
report_cell_usage -flat > $out/cells.rpt
write_netlist -flat -paths $out/$top.v

# cells and area by unit, from the flat netlist's instance names
set netlist [open $out/$top.v]
set counts {}
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\w+)\s+\\?([^\s(]+)\s*\($} $line -> master name]} continue
    if {[llength [get_lib_cells -quiet */$master]] == 0} continue
    set unit [expr {[regexp {^(u_\w+)\.} $name -> prefix] ? $prefix : "top"}]
    if {![info exists area($master)]} {
        set area($master) [get_property [lindex [get_lib_cells */$master] 0] area]
    }
    dict incr counts $unit
    dict incr counts total
    set unit_area($unit) [expr {[info exists unit_area($unit)] ? $unit_area($unit) + $area($master) : $area($master)}]
    set unit_area(total) [expr {[info exists unit_area(total)] ? $unit_area(total) + $area($master) : $area($master)}]
}
close $netlist
set report [open $out/units.rpt w]
puts $report [format "%-16s %8s %12s" unit cells area_um2]
foreach unit [concat [lsort [lsearch -all -inline -not [dict keys $counts] total]] total] {
    puts $report [format "%-16s %8d %12.1f" $unit [dict get $counts $unit] $unit_area($unit)]
}
close $report
