# conb_1 abutting o21ai_0 or and3_1 breaks npc.2, so it keeps one site free on each side in every legalisation
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
