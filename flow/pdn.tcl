source flow/setup.tcl
load_checkpoint floorplan
load_constraints

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 to M9; the block's supply pins are the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins run along M4 and meet M5 straps that cross them, three times as dense over the
# banks as elsewhere
define_pdn_grid -name banks -voltage_domains CORE -macro -cells [dict get [macro_entry $description bank] master] -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.9
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# the line buffers stand in one column at the west edge and draw their 4.5 mW through the few core
# straps there, so their grid has M5 straps twice as dense and M7 straps of its own every 2.7 um
define_pdn_grid -name lines -voltage_domains CORE -macro -cells [dict get [macro_entry $description line] master] -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid lines -layer M5 -width 0.12 -spacing 0.072 -pitch 0.9 -offset 0.45
add_pdn_stripe -grid lines -layer M7 -width 0.544 -spacing 0.32 -pitch 2.7 -offset 0.4
add_pdn_connect -grid lines -layers {M4 M5}
add_pdn_connect -grid lines -layers {M5 M6}
add_pdn_connect -grid lines -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lines -layers {M7 M8}

pdngen

# every supply pin on its net and every net a connected grid
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint pdn
