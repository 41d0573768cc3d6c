# -----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis to ASAP7 LVT at the slow corner
# -----------------------------------------------------------------------------
yosys -import
source $::env(FLOW_DIR)/common/settings.tcl

set top      $::env(LEVEL)
set work_dir $::env(LEVEL_DIR)/synth
file mkdir $work_dir

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# ABC and dfflibmap read plain text, so the compressed views are unpacked here.
set libs {}
foreach file [cell_libs ss $primary_vt] {
  if {[file extension $file] eq ".gz"} {
    set plain $work_dir/[file rootname [file tail $file]]
    exec gzip -dc $file > $plain
    set file $plain
  }
  lappend libs $file
}
set seq_lib [lsearch -inline $libs *SEQ*]

foreach file $libs {
  read_liberty -lib -overwrite $file
}
# The blocks' own macros are read too, since their RTL is parsed as well.
foreach name [lsort -unique [concat $macro_names $::env(BLOCK_MACROS)]] {
  read_liberty -lib $lib_dir/$name.lib
}

set lib_args {}
foreach file $libs {
  lappend lib_args -liberty $file
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# -----------------------------------------------------------------------------
# Read and elaborate
# -----------------------------------------------------------------------------
# Hardened blocks stand as black boxes with the ports of their own timing
# view. Slang's --blackboxed-module is not used, because it writes the block's
# package constants as instance parameters, which OpenSTA rejects.
foreach block $block_names {
  read_liberty -lib $::env(BUILD_ROOT)/$block/${block}_tt.lib
}
read_slang --ignore-assertions --top $top {*}$::env(RTL)

hierarchy -check -top $top

# Each partition's reset register stays beside its own partition. Flattened,
# the four are equal and would merge into one that drives all four. read_slang
# gives one module whose nets carry the instance path, and the selection must
# find all four registers.
yosys proc
if {$top eq "lomond_swz"} {
  set reset_registers [list $top/w:u_dispatch_*.part_rst_n %ci1 "$top/t:\$*dff*" %i]
  yosys select -assert-count 4 {*}$reset_registers
  yosys setattr -set keep 1 {*}$reset_registers
}
synth -top $top -flatten -run :fine
synth -top $top -run fine:check -noabc

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
clockgate -pos $clock_gate ENA:CLK:GCLK -min_net_size 4
yosys rename -enumerate -pattern clock_gate_% t:$clock_gate n:*clockgate.cc* %i

# Every gate opens in test mode.
yosys cd $top
foreach cell [tee -q -s result.string select -list t:$clock_gate n:clock_gate_* %i] {
  connect -port [lindex [split $cell /] end] SE test_mode
}
yosys cd ..

# -----------------------------------------------------------------------------
# Flops and logic
# -----------------------------------------------------------------------------
# Flops take the name of the register bit they hold, for equivalence later.
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints [open $work_dir/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.898"
close $constraints

abc -D $::env(CLOCK_PERIOD) -constr $work_dir/abc.constr {*}$lib_args {*}$dont_use_args
opt_clean

setundef -zero
opt_clean -purge

# One tie cell for each constant bit and a buffer for each port that would
# share its net with another, so that every port has a driver of its own.
hilomap -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y

# -----------------------------------------------------------------------------
# Checks and netlist
# -----------------------------------------------------------------------------
tee -o $::env(LEVEL_DIR)/synth_check.txt check -assert -mapped
tee -o $::env(LEVEL_DIR)/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $::env(LEVEL_DIR)/synth.v
