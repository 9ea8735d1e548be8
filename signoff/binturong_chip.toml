include = ["signoff/binturong.limits.toml", "signoff/binturong_common.toml"]
patience = 4

# the flow's folder and the variant signed off: make signoff reads each
# layout by its variant (-D variant=eco, depth or rev1); a copy of the flow
# elsewhere is read with -D work=FOLDER
[vars]
work = "build/flow"
variant = "base"
func_sdc = "binturong_func.sdc"
