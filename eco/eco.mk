# ======================================================================
# eco.mk : settings of the erasure-count ECO
# ======================================================================

# Registers named by their RTL names
export TAC_COUNT_READ_STROBE = u_csr.csr_s2_rd_full
export TAC_COUNT_READ_DATA   = u_csr.csr_rdata[%d]
export TAC_COUNT_ID_SELECT   = u_csr.csr_s2_rd_select[0]

# ID of release 1.3 and of release 1.4
export TAC_COUNT_ID_OLD      = 0x54414301
export TAC_COUNT_ID_NEW      = 0x54414302

# Hold buffers on new paths, at the flow's margins
export TAC_COUNT_HOLD_BUFFER = BUFx2_ASAP7_75t_R
