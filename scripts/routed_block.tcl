# ==========================================================================
# routed_block.tcl  The routed block in OpenSTA at one corner
# ==========================================================================
# Sourced by scripts/check_views_lib.tcl and scripts/check_scan_en.tcl.
# read_routed_block reads the kit's LVT and SLVT libraries of the corner
# (slow or fast) and the memory's from the run-time platform copy, then
# the netlist, and links it. A library group that is missing or found
# twice prints "CHECK: FAIL CORNER: ..." and exits 1.

proc read_routed_block {check corner platform netlist} {
    suppress_msg 1212
    set tag [dict get {slow SS fast FF} $corner]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]
            if {[llength $files] != 1} {
                puts "$check: FAIL $corner: no single $group $vt $tag library in $platform"
                exit 1
            }
            read_liberty [lindex $files 0]
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib

    read_verilog $netlist
    link_design abelia_fim
}
