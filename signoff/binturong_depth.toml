# The released layout: the depth_clk tap ECO (eco/depth_clk.tcl) on the route
# repair's layout. The configuration of signoff/binturong.toml, and so the
# same locked limits, on the flow's variant depth (run with -D variant=depth,
# as make signoff does), with the ECO's start frozen.
include = ["signoff/binturong.toml"]
name = "binturong-depth"

# the route repair's final database, the variant eco of the same build. The
# ECO adds one buffer and one net, moves the divider's clock inverter to that
# net, and reroutes the nets it touches; fill cells in the window where the
# buffer is placed are replaced, and the GDS is made again, so base_layers is
# not kept.
[frozen]
start = "$work/results/ihp-sg13g2/binturong/eco/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
# the clock tree changes only at the divider's clock: its inverter (the
# falling-edge inverter beside the divider register, same cell and place)
# moves to the new net, and the new buffer that drives that net joins the tree
except = ["_46097__15886", "depth_clk_tap_buffer"]
reason = "the depth_clk tap ECO moves the divider's clock inverter from a leaf of clk_core's ungated branch to a new buffer on the input of the branch's last balancing cell; those two cells are its only change to the clock tree"

# the function's newest logic, each fault caught by the bench
[[fault]]
name = "start_keeps_done"
patch = "tests/cases/faults/start_keeps_done.patch"
fails = "bench"

[[fault]]
name = "end_wins_meeting"
patch = "tests/cases/faults/end_wins_meeting.patch"
fails = "bench"

[[fault]]
name = "start_tag_masked"
patch = "tests/cases/faults/start_tag_masked.patch"
fails = "bench"

[[fault]]
name = "settings_loaded_early"
patch = "tests/cases/faults/settings_loaded_early.patch"
fails = "bench"

[[fault]]
name = "event_flips_always"
patch = "tests/cases/faults/event_flips_always.patch"
fails = "bench"
