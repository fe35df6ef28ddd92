# Synthesis of mta
yosys -import
source $::env(BLOCK_DIR)/settings.tcl

set netlist $::env(BUILD_DIR)/synth.v
set files $::env(RTL_FILES)

# Read cells and macros as black boxes
read_liberty -lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
  set view $platform_dir/lib/${master}_slow_1p08V_125C.lib
  if {![file exists $view]} { set view $sram_dir/lib/${master}_slow_1p08V_125C.lib }
  read_liberty -lib $view
}

# Elaborate
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$files
hierarchy -check -top $top

# Map generic logic
synth -flatten -top $top -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Name registers after the signals they drive
yosys rename -wire
opt -purge
techmap -map $platform_dir/cells_latch.v

# Map flops
# Flops without reset map to sg13g2_dfrbpq_1 with RESET_B tied high.
set stdcell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt
setundef -zero

# Map combinational logic for delay
# The kit flow's area script maps with a delay target, then buffers and sizes.
set constraints $::env(BUILD_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $stdcell_lib {*}$dont_use \
  -constr $constraints -D $clock_period_ps
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# Check and write
tee -o $::env(BUILD_DIR)/synth_check.txt check -assert -mapped
tee -o $::env(BUILD_DIR)/synth_stat.txt stat -liberty $stdcell_lib
write_verilog -noattr -noexpr -nohex -nodec $netlist
