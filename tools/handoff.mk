# fast corner, for the hand-off timing views
# The same families and dates as the slow corner. A wildcard would also take the kit's second name for one of the
# fast libraries, a link to the same file, and read it twice.
FAST_CELL_LIBS = $(wildcard $(subst _SS_nldm_,_FF_nldm_,$(SLOW_CELL_LIBS)))
