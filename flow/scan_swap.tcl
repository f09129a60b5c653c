# =============================================================================
# scan_swap.tcl -- replace plain flops by scan flops
# =============================================================================

# The scan flop has the same drive and pins as the flop it replaces, plus SE
# and SI. SE joins the scan enable now, SI is left open until the chains are
# stitched after the first placement.
set db    [ord::get_db]
set block [ord::get_db_block]
lassign $SCAN_SWAP swap_pattern swap_replacement
set enable_net [[$block findBTerm $SCAN_ENABLE] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $swap_pattern $master_name]} {
        continue
    }
    set name      [$inst getName]
    set scan_inst [odb::dbInst_create $block [$db findMaster [regsub $swap_pattern $master_name $swap_replacement]] "${name}.scan_swap"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
global_connect

# ----------------------------------------------------------------- what stays unscanned
set unscanned [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
        dict incr unscanned $master_name
    }
}
puts "scan_swap: $swapped flops replaced by scan flops"
dict for {master_name count} $unscanned {
    puts "scan_swap: warning, $count instances of $master_name have no scan twin"
}
