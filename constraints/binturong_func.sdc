# 115 MHz part
set clk_core_period 8.695
source [file join [file dirname [file normalize [info script]]] binturong_func_common.sdc]
