# ==========================================================================
# rehearsal.chg  Rehearsal change on metal alone
# ==========================================================================
# Read by flow/metal_eco.tcl ('make metal', METAL_CHANGES). One change a
# line, a keyword, a pin as INSTANCE/PIN and a net, names as odb gives
# them; '#' starts a comment.
#
#   connect  INSTANCE/PIN  NET   # a spare's input leaves its tie, joins NET
#   drive    INSTANCE/PIN  NET   # a spare's open output drives the new NET
#   move     INSTANCE/PIN  NET   # a load outside the spares leaves its net
#                                # and joins NET
#
# Spares are the cells spare_K_NAME of flow/spares.tcl other than the
# ties; a connect pin must sit on its own cluster's spare_K_lo or
# spare_K_hi. A drive line makes its net, whatever the order of the lines.
# Every driven net needs a load, and every spare that drives needs a
# connected input and the other way round. Any other line stops the stage.

# Spare buffer: net7122 (28 loads, from u_lookup_sequencer.stage[8]) gives
# the 14 loads nearest to spare_73_buf0, 2.7 um from their centre
connect  spare_73_buf0/A      net7122
drive    spare_73_buf0/Y      eco_split
move     _46872_/A2           eco_split
move     _46881_/A2           eco_split
move     _46878_/A2           eco_split
move     _46862_/A2           eco_split
move     _46877_/B            eco_split
move     _46880_/B            eco_split
move     _46884_/A2           eco_split
move     _46869_/A2           eco_split
move     _46887_/A2           eco_split
move     _46871_/B            eco_split
move     _46890_/A2           eco_split
move     _46883_/B            eco_split
move     _46861_/B            eco_split
move     _46875_/A2           eco_split

# Inverter pair: net7160 (one load, 71 um) through spare_43_inv0 beside
# its driver and spare_45_inv0 beside its load, 80 um apart
connect  spare_43_inv0/A      net7160
drive    spare_43_inv0/Y      eco_pair_mid
connect  spare_45_inv0/A      eco_pair_mid
drive    spare_45_inv0/Y      eco_pair_out
move     _39841_/A            eco_pair_out
