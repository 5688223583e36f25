# ----------------------------------------------------------------------------
# synth.tcl
# Hierarchical area synthesis of the ORS block
# ----------------------------------------------------------------------------

yosys -import

set build_dir   $::env(BUILD_DIR)
set cell_lib    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib    $build_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set period_ps   13333

# Enable flops are left out: their scan twin (sedfxtp) costs each path about
# 0.4 ns at the slow corner, against 0.2 ns for a mux ahead of sdfxtp. and2_0
# is left out against npc.2 (flow/common.tcl).
set dont_use {}
foreach pattern {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
                 sky130_fd_sc_hd__edf* sky130_fd_sc_hd__and2_0} {
  lappend dont_use -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Kit cells instantiated in the RTL (clock gates) and the SRAM stay black boxes.
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

set parameters {}
if {[info exists ::env(MAC_LANES)] && $::env(MAC_LANES) ne ""} {
  lappend parameters -G MAC_LANES=$::env(MAC_LANES)
}
read_slang --top $::env(DESIGN) --keep-hierarchy {*}$parameters {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Every module keeps its boundary, so that cells carry their unit's name in
# placement and the narrowed revision can reuse the netlist unchanged.
# Booth multipliers and parallel-prefix carry chains, because ripple adders
# miss the clock at the slow corner in the MAC lanes and the Jacobi update.
synth -top $::env(DESIGN) -noabc -booth -extra-map +/choices/kogge-stone.v
opt_clean -purge

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

# Adders stay generic gates for ABC, because the kit's full adder is slow at
# the ss corner. No buffering here: placement repair sizes the nets it sees.
setundef -zero
set abc_constraints $build_dir/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $file "set_load 5"
close $file
abc -D $period_ps -liberty $cell_lib {*}$dont_use -constr $abc_constraints \
  -script "+strash;dch;map -D $period_ps -B 0.9;topo;stime -c;upsize -c;dnsize -c"

# ----------------------------------------------------------------------------
# Clean-up
# ----------------------------------------------------------------------------

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
check -assert -mapped

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

file mkdir $build_dir/reports
tee -q -o $build_dir/reports/synth_stat.txt stat -top $::env(DESIGN) -liberty $cell_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
