# Spare cells for metal-only fixes: the plan that the floorplan stage builds
# (flow/spares.tcl) and the spare check holds the final database to
# (flow/spare_check.tcl). The derivation is in the implementation plan
# (Spare cells).

# Groups stand on a square grid of this pitch over the core, each at the
# free place nearest its grid point. A point of the core is at most
# pitch / sqrt(2) = 15.6 um from a grid point.
set spare_pitch 22.0

# A group may stand this far from its grid point, and is left out when no
# free place is that near.
set spare_reach 8.0

# bounds that the spare check holds
set spare_flop_distance 20.0
set spare_area_share 2.0
set spare_eco_distance 30.0
set spare_eco_registers {
  timeout_valid_reg
  u_txn_table.lookup_pending\[0\]_reg
  u_txn_table.lookup_pending\[1\]_reg
}

# keep-outs: the west port strip, and the clock root and branch buffers at
# the core_clk pin in the middle of the south edge (um from the core edge,
# and from the pin on either side)
set spare_strip_width 12.0
set spare_root_half_width 14.0
set spare_root_height 18.0

# The cells of one group, master and count, in two rows of about 6.5 um:
# row a holds the compare and AND gates, row b the scan flop, the buffers,
# the other gates and the SLVT gates for a fix on a timing path. Each row
# starts with its tie cell, which ties every input of the row low. The kit
# has no 2:1 mux cell; an AO22 with an INVx1 on its select is the mux.
set spare_rows {
  a {
    TIELOx1_ASAP7_75t_R 1
    XNOR2x1_ASAP7_75t_R 5
    AND4x1_ASAP7_75t_R 2
    AND3x1_ASAP7_75t_R 1
    AND2x2_ASAP7_75t_R 2
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
  }
  b {
    TIELOx1_ASAP7_75t_R 1
    SDFHx1_ASAP7_75t_L 1
    BUFx2_ASAP7_75t_R 1
    BUFx4f_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 2
    OAI21x1_ASAP7_75t_R 1
    AOI21x1_ASAP7_75t_R 1
    INVx1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_SL 1
    AO32x1_ASAP7_75t_SL 1
    AND2x2_ASAP7_75t_SL 1
    INVx1_ASAP7_75t_SL 2
  }
}

# ECO 2's 53 gates (release 1.3), master and count: the one real fix that
# the spares within spare_eco_distance of its three registers must build.
# A gate may take a spare of the same function at a faster threshold (R,
# then L, then SL), never a slower one.
set spare_eco2_gates {
  XNOR2x1_ASAP7_75t_R 22
  AO22x1_ASAP7_75t_R 7
  AND4x1_ASAP7_75t_R 6
  AND3x1_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 2
  AO32x1_ASAP7_75t_SL 2
  AOI21x1_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_SL 2
  INVx1_ASAP7_75t_R 4
  INVx1_ASAP7_75t_L 1
  INVx1_ASAP7_75t_SL 4
}
