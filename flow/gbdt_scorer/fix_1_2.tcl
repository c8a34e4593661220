# ==========================================================================
# fix_1_2.tcl  Release 1.2 patch on the release 1.1 top
# ==========================================================================
# Net and instance names are those of the release 1.1 final netlist, which
# the start check pins by its SHA-256. A flop's QN net is the complement of
# its register.

# --------------------------------------------------------------------------
# STATUS.empty into u_apb_bridge.response_rdata[1]
# --------------------------------------------------------------------------
# Release 1.1 loads bit 1 with 0 on a STATUS read. The new next state is the
# old one OR a term that is 1 only for a STATUS read that finishes without
# error while drained is 1 and no result waits on m_axis_:
#   _05371_  access is active, in IDLE, core out of reset (NOR2 _11304_)
#   _05349_  request address is STATUS, 0x002 (AND3 _11282_)
#   _05330_  request is a write (INV _11263_ of request_write's QN)
#   _03705_  QN of u_apb_bridge.drained_q, not drained
#   _03734_  QN of u_stream_output.out_valid, no result waiting
#   _05382_  next response_rdata[1] of release 1.1 (OAI21 _11315_)
# Group 03 stands beside the bridge's read data registers.

# no error and drained
fix_new_net eco12_status_ok
fix_free_input spare_03_nor2_1 A _05330_
fix_free_input spare_03_nor2_1 B _03705_
fix_connect    spare_03_nor2_1 Y eco12_status_ok

# not a finishing STATUS read
fix_new_net eco12_status_read_n
fix_free_input spare_03_nand2_1 A _05371_
fix_free_input spare_03_nand2_1 B _05349_
fix_connect    spare_03_nand2_1 Y eco12_status_read_n

# not (drained, no error and nothing waiting)
fix_new_net eco12_empty_n
fix_free_input spare_03_nand2_2 A eco12_status_ok
fix_free_input spare_03_nand2_2 B _03734_
fix_connect    spare_03_nand2_2 Y eco12_empty_n

# complement of the old next state
fix_new_net eco12_rdata1_old_n
fix_free_input spare_03_inv_1 A _05382_
fix_connect    spare_03_inv_1 Y eco12_rdata1_old_n

# old next state OR the empty term, into the flop
fix_new_net eco12_rdata1_next
fix_free_input spare_03_oai21 A1 eco12_status_read_n
fix_free_input spare_03_oai21 A2 eco12_empty_n
fix_free_input spare_03_oai21 B  eco12_rdata1_old_n
fix_connect    spare_03_oai21 Y  eco12_rdata1_next
fix_move {u_apb_bridge.response_rdata[1]$_DFFE_PP_} D eco12_rdata1_next

# --------------------------------------------------------------------------
# REVISION bit 0 to the tie-high cell
# --------------------------------------------------------------------------
# _05183_ carries bit 0 to its reader (AO33 _11140_, pin B3). The net keeps
# its wiring and changes cell at the pair; the tie-low cell takes the
# tie-high cell's unread net _10404_.
fix_move {u_apb_slave.gen_revision[0].u_revision_bit.u_tie_high} H _05183_
fix_move {u_apb_slave.gen_revision[0].u_revision_bit.u_tie_low}  L _10404_
