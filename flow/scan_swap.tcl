# ==========================================================================
# scan_swap.tcl  Plain flip-flops replaced by SDFH scan flip-flops
# ==========================================================================
# Sourced as POST_FLOORPLAN_TCL. The kit's scan_replace fails on ASAP7, and
# odb cannot swap masters with different pins, so each DFFHQN is rebuilt as
# the SDFH of the same drive and threshold voltage. SDFH has only QN, like
# DFFHQN, so the chains invert. SE takes scan_en. SI joins D until
# scan_stitch.tcl builds the chains after global placement, which keeps the
# flop's function in both modes and adds no net for the placer to pull on.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 20 "scan_swap: scan_en drives nothing"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF} $master]} {
        continue
    }
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive flavor]} {
        utl::error FLW 21 "scan_swap: [$inst getName] is a $master, which has no scan twin"
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]

    set name  [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data  [[$inst findITerm D] getNet]
    set out   [[$inst findITerm QN] getNet]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D]   connect $data
    [$scan findITerm SI]  connect $data
    [$scan findITerm SE]  connect $scan_enable
    if {$out ne "NULL"} {
        [$scan findITerm QN] connect $out
    }
    incr swapped
}

puts "scan_swap: $swapped flip-flops replaced by SDFH"
