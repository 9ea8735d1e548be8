# Release 2.0, the 133 MHz speed grade: release 1.2's function from its own
# patched copy (make rev1-src with the speed grade's settings, grade133.mk),
# laid out anew in build/flow133 with spare cell groups; the layout is the
# route repair's variant eco, as release 1.1's is
include = ["signoff/binturong-133.limits.toml", "signoff/binturong_common.toml"]
name = "binturong-133"
design = "build/grade133/design.json"
patience = 4

[vars]
work = "build/flow133"
variant = "eco"
func_sdc = "binturong_133_func.sdc"

[files]
synth = "$work/results/ihp-sg13g2/binturong/base/1_2_yosys.v"

# release 1.2's DONE logic, planted in the speed grade's copy
[[fault]]
name = "start_keeps_done"
build = "patch -s -p3 -d build/grade133 -i ../../eco/rev1/faults/start_keeps_done.patch"
fails = "bench"

[[fault]]
name = "end_wins_meeting"
build = "patch -s -p3 -d build/grade133 -i ../../eco/rev1/faults/end_wins_meeting.patch"
fails = "bench"
