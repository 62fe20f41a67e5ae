# ==========================================================================
# status_dropped.change: STATUS bit 2 on release 1.3 spare cells
# ==========================================================================

# Registers of the patch
register  u_regs.dropped            spare   reset_as=u_regs.events_dropped[0]  near=gate:flag_next
register  u_regs.cdc_regs_rdata[2]  frozen

# Clear of the flag, beside the address decode: write of COUNT_CLEAR with bit 1
#  name             type   pins                                                         place
gate  clear_address_n  nand2  A=net:_001625_  B=net:_001140_                              near=net:_001625_
gate  clear_select     nor2   A=gate:clear_address_n  B=net:_011256_                       near=net:_001625_
gate  clear_n          nand2  A=gate:clear_select  B=q:u_regs.command_wdata[1]              near=net:_001625_

# Flag beside the drop strobe: set by a drop, cleared unless a drop comes in the same cycle
gate  flag_next_n      a21oi  A1=q:u_regs.dropped  A2=gate:clear_n  B1=q:u_out_fifo.count_dropped  near=q:u_out_fifo.count_dropped
gate  flag_next        inv    A=gate:flag_next_n                                           near=q:u_out_fifo.count_dropped

# Answer bit 2: the flag on a STATUS read in the execute state, the old next state otherwise
gate  status_select_n  nand2  A=net:_001411_  B=net:_001626_                              near=net:_001411_
gate  status_read      nor2   A=q:u_regs.command_write  B=gate:status_select_n            near=net:_001411_
gate  answer_next      mux2   A0=d:u_regs.cdc_regs_rdata[2]  A1=q:u_regs.dropped  S=gate:status_read  near=d:u_regs.cdc_regs_rdata[2]

next  u_regs.dropped            gate:flag_next
next  u_regs.cdc_regs_rdata[2]  gate:answer_next
