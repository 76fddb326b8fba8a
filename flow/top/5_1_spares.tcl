# Top spare cells

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../spares.tcl
load_stage 5_scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]

# Size one cluster
set cluster_area 0.0
foreach {kind master count role} $spare_cells {
    set cell [$db findMaster $master]
    set cluster_area [expr {$cluster_area + $count * [ord::dbu_to_microns [$cell getWidth]] \
        * [ord::dbu_to_microns [$cell getHeight]]}]
}

# Seed the clusters among the registers
set registers [spare_registers $spare_register_cells]
set area [spare_standard_area]
set seeds [spare_seeds $registers $spare_seed_radius $spare_candidate_step $cluster_area $area $spare_share]

# Name each cluster for the fence of its seed, which also gives its flops their clock tap
proc spare_prefix {register} {
    set group [$register getGroup]
    if {$group eq "NULL"} {
        return spare_
    }
    if {[regexp {^row_(\d)$} [$group getName] -> row]} {
        return spare_row_${row}_
    }
    return spare_north_
}
set clock_net [[$block findBTerm clk] getNet]
set spare_list $build_dir/5_1_spares.csv
set clusters [spare_build $seeds $spare_cells $clock_net $spare_clocking spare_prefix $spare_list flow/top/5_1_spares.tcl]
global_connect

# Hold the clusters to the reach and share targets
lassign [spare_reach $registers $spare_list] worst worst_name
set spare_area [expr {$clusters * $cluster_area}]
puts [format "spares: %d clusters of %.2f um2, %.1f um2 in all, %.2f%% of %.1f um2 of standard cells" \
    $clusters $cluster_area $spare_area [expr {100.0 * $spare_area / ($area + $spare_area)}] \
    [expr {$area + $spare_area}]]
puts [format "spares: every register within %.1f um of a whole cluster, farthest %s" $worst $worst_name]
if {$worst > $spare_reach} {
    error "spares: $worst_name lies $worst um from its nearest whole cluster"
}

save_stage 5_1_spares
