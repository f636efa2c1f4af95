# pdec_sram_power.csv : memory power figures of pdec's power and drop sign-off
#
# Generator: make handoff, scripts/sram_power.py, from [power.macro_mw] of
#            signoff/pdec.limits.toml and the memories of the final netlist
# Layout:    build/pdec/orfs/results/asap7/pdec/feco/6_final.def, the final layout,
#            MD5 78b20de2a4be8842c708211903923e4d
# Committed as views/pdec_sram_power.csv; the sign-off run compares it with
# the build's copy ([[rebuilt]] of signoff/pdec.toml).
#
# The sign-off power and ir checks take these figures for the memories, which
# have no power model, and so does the flow's drop estimate (flow/ir_estimate.tcl).
# They are the specification's estimates in the mission mode (plan, section
# 6.4), not measured. Memory total 35.0 mW.
instance,macro,power_mw
u_chan0.u_macro,fakeram_256x64,2.0
u_chan1.u_macro,fakeram_256x64,2.0
u_dec0.u_macro,fakeram_256x64,2.0
u_dec1.u_macro,fakeram_256x64,2.0
u_llr0.u_macro,fakeram7_64x256,5.0
u_llr1.u_macro,fakeram7_64x256,5.0
u_llr2.u_macro,fakeram7_64x256,5.0
u_llr3.u_macro,fakeram7_64x256,5.0
u_llr4.u_macro,fakeram7_64x256,5.0
u_rel.u_macro,fakeram_256x64,2.0
