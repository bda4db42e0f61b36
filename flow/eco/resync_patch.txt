# ==========================================================================
# resync_patch.txt -- first resynchronisation after rst_n, on spares
# ==========================================================================

# A start net is marked with @. Every other net is new and named after the
# signal that it carries. Nets of the start: _04606_ is !streaming &
# !any_ready, _04681_ is !decide and _04698_ is !(decide & !any_ready &
# enc_ahead), which the and3 _31683_ folds into row_pos's load enable.

# Registers
register u_row_sched.enc_seen$_DFF_PN0_     D=u_row_sched.enc_seen_next    Q=u_row_sched.enc_seen
register u_row_sched.resync_done$_DFF_PN0_  D=u_row_sched.resync_done_next Q=u_row_sched.resync_done
clock    u_row_sched.enc_seen$_DFF_PN0_     u_row_sched.row_pos\[0\]$_DFFE_PN0P_
reset    u_row_sched.enc_seen$_DFF_PN0_     u_row_sched.row_pos\[0\]$_DFFE_PN0P_
clock    u_row_sched.resync_done$_DFF_PN0_  u_row_sched.row_pos\[0\]$_DFFE_PN0P_
reset    u_row_sched.resync_done$_DFF_PN0_  u_row_sched.row_pos\[0\]$_DFFE_PN0P_

# enc_seen holds once a strobe tick is seen
gate nor2  A=u_row_sched.enc_seen B=@enc_tick_view\[1\] Y=u_row_sched.enc_seen_hold_n
gate inv   A=u_row_sched.enc_seen_hold_n Y=u_row_sched.enc_seen_next

# First decision without a ready view once a position is held
gate nand2 A=@_04606_ B=u_row_sched.enc_seen Y=u_row_sched.resync_idle_n
gate nor2  A=@_04681_ B=u_row_sched.resync_idle_n Y=u_row_sched.resync_take
gate nor2  A=u_row_sched.resync_done B=u_row_sched.resync_take Y=u_row_sched.resync_done_hold_n
gate inv   A=u_row_sched.resync_done_hold_n Y=u_row_sched.resync_done_next

# row_pos takes the encoder's row at that decision whichever way it lies
gate inv   A=u_row_sched.resync_take Y=u_row_sched.resync_take_n
gate o21ai A1=u_row_sched.resync_done A2=u_row_sched.resync_take_n B1=@_04698_ Y=u_row_sched.row_load_enc
gate inv   A=u_row_sched.row_load_enc Y=u_row_sched.row_load_enc_n
rewire _31683_ A=u_row_sched.row_load_enc_n
