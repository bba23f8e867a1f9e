# READ
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# REGISTER ARRAYS
# Unpacked arrays become one register per element here. The memory passes of
# synth would otherwise merge elements into wider words named after the
# first, and the sign-off comparison with the RTL then pairs the wrong
# registers.
yosys proc
memory -nowiden -nordff

# COARSE SYNTHESIS
# Every unit keeps its own hierarchy, so lanes are not merged and cells keep
# their unit's name. Arithmetic modules are flattened into their units
# below, so that ABC can fold the flops' inverted outputs into their loads.
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -run :fine
keep_hierarchy
synth -run coarse:fine -noabc -extra-map $kogge_stone

# FULL ADDERS
# Each full adder of the carry-save trees becomes one cell, taken from its
# own small module so that the tree keeps the structure of the RTL. The
# trees alternate complemented levels, so the kit's inverting adder chains
# without inverters. Adders left with a constant input after flattening go
# back to plain logic.
set adders [tee -q -s result.string select -list-mod rbi_full_adder*]
if {[llength $adders] == 0} {
  error "No full adder found."
}
techmap {*}$adders
opt -fast {*}$adders
extract_fa -fa {*}$adders
opt_clean {*}$adders
setattr -mod -set keep_hierarchy 0 {*}$adders
foreach pattern {rbi_carry_save* rbi_multiply_sum* rbi_multiplier* rbi_scale_dt*} {
  setattr -mod -set keep_hierarchy 0 {*}[tee -q -s result.string select -list-mod $pattern]
}
flatten
opt_expr
opt_clean
techmap -map $::env(RBI_ADDER_MAP) t:\$fa
synth -top $::env(DESIGN_NAME) -run fine: -noabc -extra-map $kogge_stone
chformal -remove
delete t:\$print
renames -wire
opt -purge

# CLOCK GATES
# Each enable of eight or more flops gets a gate in place of its muxes. The
# test enable is tied low here and moved to scan_en with the scan flops.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# FLOPS AND GATES
# ABC sees each full adder as a boundary, so logic behind one counts from
# zero, and its own script gave the final adders of the multipliers slow
# ripple carries. Those adders are kept apart and mapped first for delay at
# a target that leaves room for the adder rows ahead of them. Everything
# else takes ABC's own script at the clock period, which gives a fifth
# fewer cells than mapping for delay. ABC maps with LVT and RVT only. It
# would take SLVT for a third of the cells, and timing repair after
# placement may still use SLVT where a path fails.
set dont_use [concat $lib_dont_use_args -dont_use *_ASAP7_75t_SL]
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$dont_use
opt
setundef -zero
set map_args [concat [lreplace $abc_args 0 1] $dont_use]
set period_at [lsearch -exact $map_args -D]
set adder_args [concat [lreplace $map_args $period_at [expr {$period_at + 1}]] -D 400]
set final_adders [tee -q -s result.string select -list-mod rbi_adder*]
log_cmd abc -script $::env(RBI_ABC_SCRIPT) {*}$adder_args {*}$final_adders
log_cmd abc {*}$map_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
