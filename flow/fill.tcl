# Filler and decap cells for every empty site. Each threshold flavour needs
# fillers of its own implant (DPL-0050 otherwise).
set fill_cells {}
foreach vt $fill_vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
