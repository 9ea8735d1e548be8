# 133 MHz speed grade
set constraints [file dirname [file normalize [info script]]]
set clk_core_period 7.5
source [file join $constraints binturong_func_common.sdc]
