source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# pads
# an input pad that nothing reads yet, such as scan_in before stitching, would
# be removed as unused
setattr -set keep 1 t:sg13g2_IOPad*

# flatten
yosys proc
flatten
opt_clean

# replicated registers
# opt_merge folds registers with equal inputs into one, and a keep on the
# register's wire does not stop it, so the keep is copied to the cell
setattr -set keep 1 w:* a:keep %i %ci1:+\[Q\] t:\$*dff* %i

# generic synthesis
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -flatten -noabc -extra-map $extra_map -run coarse:
chformal -remove
delete t:\$print

# register names
yosys rename -wire t:\$_*DFF* t:\$_DLATCH*
opt -purge

# latches
techmap -map $::env(LATCH_MAP_FILE)

# clock gates
# the test enable is tied low here and joined to scan_en by scan insertion
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE \
  -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)

# registers
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# logic
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# ties
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
