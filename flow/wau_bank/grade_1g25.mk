# Bank partition at 1.25 GHz

# At 800 ps synthesis and repair take the bank to some 44% SLVT, over the 35% cap. The ECO moves
# the SLVT cells with the most slack back to LVT, down to 30% (vt_recover.tcl).
export ECO_SLVT_SHARE = 0.30
