# Yosys synthesis of phv_file, run by ORFS as SYNTH_SCRIPT

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Module boundaries
# Every RTL module stays a module of the netlist. Registers keep their RTL names, and each slice keeps its own read
# address registers, which flat synthesis merges across the sixteen banks.
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)

# The lane merge is a module only so that both slice types share its source. Kept as a module, its last
# gates could not merge with the slice's write multiplexer, which cost about 3,200 cells (place-4), so it
# is flattened into the slices.
setattr -mod -unset keep_hierarchy *phv_lane_merge*

# Generic synthesis
set synth_options [concat [env_var_or_empty SYNTH_ARGS] \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run coarse:fine {*}$synth_options
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_options

chformal -remove
delete t:\$print
renames -wire
opt -purge

# Latches
techmap -map $::env(LATCH_MAP_FILE)

# Clock gates
# The RTL gates the large register groups through phv_clock_gate. An enable left in the netlist gets a kit ICG when
# it holds at least eight flops, since smaller groups save little and each gate is one more clock tree branch. These
# gates come with SE tied low, and the scan step connects SE to test_mode.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Flops and logic
# SLVT stays out of mapping, so that SLVT cells appear only where timing repair asks for them.
foreach cell [env_var_or_empty SYNTH_EXCLUDED_CELLS] {
    lappend lib_dont_use_args -dont_use $cell
    lappend abc_args -dont_use $cell
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
