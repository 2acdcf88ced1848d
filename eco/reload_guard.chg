# ==========================================================================
# reload_guard.chg  Reload guard on the spares of release 1.3
# ==========================================================================
# Read by flow/metal_eco.tcl ('make metal', flow variant
# metal_reload_guard); line format as in rehearsal.chg. The spare
# flip-flop keeps its scan chain link on QN, which also drives the new
# loads of the guard.
#
# Nets of the base, names as odb gives them:
#   _01062_                      QN of set_levels_valid (not SET_LEVELS)
#   request_fields[4]            request bit 4, true
#   _27104_                      reset of the configuration unit, true
#   _06886_ _06885_ _06884_      D of fence_write[0], [1], [2], the
#   _09855_                      decoded LOAD_FENCE of levels 0 to 3
#   _43713_ _43710_ _43707_      OA211 at the D of level_enable[0], [1],
#   _57071_                      [2], [3]; pin C is the reset term

# Guard register in cluster 57, 7 um from the configuration registers.
# It stores the guard; QN is its inverse.
#   reload_guard_next = !reset & (SET_LEVELS ? bit 4 : guard)
connect  spare_57_inv0/A      _01062_
drive    spare_57_inv0/Y      reload_guard_set
connect  spare_57_inv1/A      scan_chain_7_spare_57_flop0
drive    spare_57_inv1/Y      reload_guard
connect  spare_57_oai0/A1     _01062_
connect  spare_57_oai0/A2     request_fields\[4\]
connect  spare_57_oai0/B1     reload_guard_set
connect  spare_57_oai0/B2     reload_guard
drive    spare_57_oai0/Y      reload_guard_next_n
connect  spare_57_nor0/A      _27104_
connect  spare_57_nor0/B      reload_guard_next_n
drive    spare_57_nor0/Y      reload_guard_next
connect  spare_57_flop0/D     reload_guard_next

# Level enables. The reset term of each OA211 becomes
#   level_enable_keep_n = !(reset | guard & fence decode n)
# from the AOI22 of the nearest cluster with one left, B2 tied high.
connect  spare_57_aoi0/A1     reload_guard
connect  spare_57_aoi0/A2     _06886_
connect  spare_57_aoi0/B1     _27104_
connect  spare_57_aoi0/B2     spare_57_hi
drive    spare_57_aoi0/Y      level_enable_keep_0
move     _43713_/C            level_enable_keep_0

connect  spare_48_aoi0/A1     reload_guard
connect  spare_48_aoi0/A2     _06885_
connect  spare_48_aoi0/B1     _27104_
connect  spare_48_aoi0/B2     spare_48_hi
drive    spare_48_aoi0/Y      level_enable_keep_1
move     _43710_/C            level_enable_keep_1

connect  spare_58_aoi0/A1     reload_guard
connect  spare_58_aoi0/A2     _06884_
connect  spare_58_aoi0/B1     _27104_
connect  spare_58_aoi0/B2     spare_58_hi
drive    spare_58_aoi0/Y      level_enable_keep_2
move     _43707_/C            level_enable_keep_2

connect  spare_56_aoi0/A1     reload_guard
connect  spare_56_aoi0/A2     _09855_
connect  spare_56_aoi0/B1     _27104_
connect  spare_56_aoi0/B2     spare_56_hi
drive    spare_56_aoi0/Y      level_enable_keep_3
move     _57071_/C            level_enable_keep_3
