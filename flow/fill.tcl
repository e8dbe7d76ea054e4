# Filler and decap cells for every empty site. Each threshold flavour needs
# fillers of its own implant. Fill takes LVT and RVT only, so that it never
# counts toward the SLVT share.
set fill_cells {}
foreach vt $fill_vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
