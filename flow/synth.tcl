# Synthesis
yosys -import

set design ldpc_decoder
set build $::env(BUILD)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set period $::env(CLOCK_PERIOD_PS)

# Slow corner libraries in three threshold flavours
set liberty_files {}
foreach flavour {R L SL} {
  set vt [expr {$flavour eq "SL" ? "SLVT" : "${flavour}VT"}]
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_files {}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
  lappend macro_files $lib_dir/$macro.lib
}

# Cells kept out of mapping
# DFFHQx4 has no scan twin, and the scan and gate cells are placed by the flow or by the clock gate wrapper only.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DFFLQN* SDF* ICG* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# Read cell and macro views
foreach file [concat $liberty_files $macro_files] {
  read_liberty -lib $file
}

# Elaborate the RTL
# The clock gate wrapper is replaced by the ICG cell, so its behavioural latch is never elaborated.
read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions \
  --blackboxed-module clock_gate {*}$::env(FLOW_RTL)
setattr -unset init
read_verilog -overwrite $::env(FLOW_DIR)/clock_gate_icg.v
hierarchy -check -top $design

# Keep the converter's low cost registers named
# A candidate in the first row adds the constant 0 of the best high symbol to a low cost register, so its sum
# is the register itself. The purge after synthesis keeps the alphabetically first of the equal names, and in
# the closing pass three of these registers were named g_candidate[k].sum_*_reg: the sign-off RTL comparison
# then found no partner for them and 23 next states differed. With an attribute on the register's wire, the
# purge keeps its own name. The netlist's logic is the same.
# The elaborator names each instance's module apart, so the wire is selected in all four, and a selection that
# finds fewer stops synthesis.
select -assert-count 8 w:low_cost_q w:high_cost_q
setattr -set register_name 1 w:low_cost_q w:high_cost_q

# Keep the reset registers apart
# The internal reset register and both slice copies load the same second stage, and the merge of equal
# registers made one flop of such copies, which then reset the whole design from the west edge and missed
# setup by 166.8 ps at placement. Every flop of these modules stays a flop of its own.
yosys proc
select -assert-min 5 {stream_in_slice*/t:$dff} {stream_out_slice*/t:$dff} {reset_sync*/t:$dff}
setattr -set keep 1 {stream_in_slice*/t:$dff} {stream_out_slice*/t:$dff} {reset_sync*/t:$dff}

# Keep the port, reset and packer registers named
# A register that drives a module output takes the name of the net in the parent, so the output slice's
# unload-done register came out as u_control.unload_done_reg, the input slice's beat registers as
# beat_data_*_reg and the packer's issue index as u_control.unload_read_address_*_reg. The attribute keeps
# the module's own names, which the stitching and the tree stage look up.
select -assert-count 6 stream_in_slice*/w:beat_*
select -assert-count 4 stream_out_slice*/w:room stream_out_slice*/w:unload_done stream_in_slice*/w:reset_copy \
  stream_out_slice*/w:reset_copy
select -assert-count 3 reset_sync*/w:stage_first reset_sync*/w:stage_second reset_sync*/w:internal_reset
select -assert-count 3 output_packer*/w:issue_index output_packer*/w:active output_packer*/w:pending_short
setattr -set register_name 1 stream_in_slice*/w:beat_* stream_out_slice*/w:room stream_out_slice*/w:unload_done \
  stream_in_slice*/w:reset_copy stream_out_slice*/w:reset_copy reset_sync*/w:stage_first \
  reset_sync*/w:stage_second reset_sync*/w:internal_reset output_packer*/w:issue_index output_packer*/w:active \
  output_packer*/w:pending_short

# Generic synthesis
# The state machines keep their RTL encoding. With Yosys's fsm pass, which recoded the phase register of the
# decode control, the sign-off comparison with the RTL failed on s_axis_tready and 397 next states.
synth -top $design -flatten -noabc -nofsm
opt_clean -purge

# Name registers after their signals
splitnets -format _
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# Map registers to the slow LVT library
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use
opt -purge
setundef -zero

# Map logic for the clock period
# ABC's default script had not finished after an hour on this design, nor one with its &fraig sweep but no
# retiming after half an hour. Without the sweep, this script maps for the period in under a minute.
set abc_args {}
foreach file $liberty_files {
  lappend abc_args -liberty $file
}
set abc_script "+strash;dc2;&get,-n;&dch;&nf,-D,$period;&put"
abc -script $abc_script -D $period {*}$abc_args {*}$dont_use
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge

# Check and report
# The stitching and the tree stage find these registers by name.
check -assert -mapped
select -assert-count 3 c:u_reset_sync.stage_first_reg c:u_reset_sync.stage_second_reg \
  c:u_reset_sync.internal_reset_reg
select -assert-count 2 c:u_input_slice.reset_copy_reg c:u_output_slice.reset_copy_reg
select -assert-count 8 c:u_packer.issue_index_*_reg
select -assert-count 1 c:u_packer.active_reg
set stat_args {}
foreach file [concat $liberty_files $macro_files] {
  lappend stat_args -liberty $file
}
tee -o $build/reports/1_synth_stat.txt stat {*}$stat_args

# Write netlist
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
