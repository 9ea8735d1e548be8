# 133 MHz speed grade
set clk_core_period 7.5
source [file join [file dirname [file normalize [info script]]] binturong_func_common.sdc]
