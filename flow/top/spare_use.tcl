# ==========================================================================
# spare_use.tcl -- spare cells that the top's metal-only patches use
# ==========================================================================

# Release 1.3 took the 12 spares on r6c14 and r6c15 for the first
# resynchronisation after rst_n (flow/eco/resync_patch.txt at commit
# 8c3df5e), and release 1.4 the inverter on r7c0 for the inverted encoder
# strobe crossing (flow/eco/strobe_patch.txt).
set spare_used {
  spare_r6c14_buf_0
  spare_r6c14_flop_0
  spare_r6c14_inv_0
  spare_r6c14_inv_1
  spare_r6c14_nand2_0
  spare_r6c14_nor2_0
  spare_r6c14_nor2_1
  spare_r6c14_o21ai_0
  spare_r6c15_flop_0
  spare_r6c15_inv_0
  spare_r6c15_inv_1
  spare_r6c15_nor2_0
  spare_r7c0_inv_0
}
