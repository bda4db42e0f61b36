# ==========================================================================
# strobe_patch.txt -- encoder strobe crossing inverted, on spares
# ==========================================================================

# A start net is marked with @. Every other net is new and named after the
# signal that it carries. Nets of the start: net17864 is enc_strobe after
# its input buffer, and the nand2b _43554_ gives !strobe_rise to the
# capture enable through the inverter _43555_.

# The first stage takes the inverted strobe
gate inv   A=@net17864 Y=u_enc_sync.strobe_in_n
rewire u_enc_sync.u_sync_strobe.sync_stage1$_DFF_PN0_ D=u_enc_sync.strobe_in_n

# strobe_rise is strobe_last & !strobe_sync_n: the nand2b's inputs swap
rewire _43554_ B=@u_enc_sync.strobe_last A_N=@u_enc_sync.u_sync_strobe.sync_stage_tail
