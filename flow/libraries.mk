# Timing libraries of the lpc block by corner, as sign-off reads them
# The flow, the ECO and every timing script of the project read these lists. The standard cells are
# the platform's copy. The SRAM views are the kit's, since the platform's copy of the 1P Liberty gives
# its capacitance limit in farads, and with that limit in picofarads it is the kit's file.

LPC_CELL_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LPC_SRAM_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
LPC_SRAMS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

# files of one corner, named by its standard-cell and SRAM corners
lpc_liberty = $(LPC_CELL_LIBERTY)/sg13g2_stdcell_$(1).lib $(foreach m,$(LPC_SRAMS),$(LPC_SRAM_LIBERTY)/$(m)_$(2).lib)

export LPC_LIBERTY_SLOW = $(call lpc_liberty,slow_1p08V_125C,slow_1p08V_125C)
export LPC_LIBERTY_FAST = $(call lpc_liberty,fast_1p32V_m40C,fast_1p32V_m55C)
export LPC_LIBERTY_TYP = $(call lpc_liberty,typ_1p20V_25C,typ_1p20V_25C)
