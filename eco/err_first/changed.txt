# registers of release 1.0 whose next state the patch changes

# read data bits that ERR_FIRST fills: valid, error and source
u_apb_regs/c_rdata[31]$*
u_apb_regs/c_rdata[16]$*
u_apb_regs/c_rdata[17]$*
u_apb_regs/c_rdata[18]$*
u_apb_regs/c_rdata[19]$*
u_apb_regs/c_rdata[0]$*
u_apb_regs/c_rdata[1]$*
u_apb_regs/c_rdata[2]$*
u_apb_regs/c_rdata[3]$*
u_apb_regs/c_rdata[4]$*
u_apb_regs/c_rdata[5]$*
u_apb_regs/c_rdata[6]$*
u_apb_regs/c_rdata[7]$*
u_apb_regs/c_rdata[8]$*
u_apb_regs/c_rdata[9]$*
u_apb_regs/c_rdata[10]$*

# a read of 0x024 is no longer refused
u_apb_regs/c_refused$*
