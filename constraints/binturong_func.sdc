# 115 MHz part
set constraints [file dirname [file normalize [info script]]]
set clk_core_period 8.695
source [file join $constraints binturong_func_common.sdc]
