# nsol_tile placement settings

# operand registers
# The copy's read data and the reciprocal pivot each drive 50 to 170 gates of one multiplier's
# partial products. Global placement left these registers 36 to 40 um on average, and up to
# 94 um, from the middle of their loads, so placement moves them there.
set operand_registers {
  {*.u_copy.rd_data\[*\]$_DFF_P_}
  {*.u_lane.limit_pivot\[*\]$_DFF_P_}
}
