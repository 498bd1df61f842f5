package require json
yosys -import

set build $::env(BUILD)
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]

# CELLS AND MACROS
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set libraries [list $stdcell]
foreach macro {256x64 256x48 256x16} {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
foreach library $libraries {
    read_liberty -lib $library
}

# ELABORATION
read_slang --keep-hierarchy --top $top -G LFB_COUNT=$::env(LFB_COUNT) {*}[dict get $design files]
hierarchy -check -top $top

# The RTL's assertions are for simulation only, and OpenROAD cannot read them in a netlist.
chformal -remove

# GENERIC SYNTHESIS
# Each bank stays a module of its own until mapping is done, so that its cells keep the prefix
# u_bank0. or u_bank1. after flattening. The floorplan fences the channels with that prefix.
setattr -mod -set keep_hierarchy 1 dcu_bank*
synth -flatten -top $top -noabc
opt_clean -purge

# Registers are named after the nets they drive, so that equivalence proofs and the scan
# stitcher can find them (the first stage of a synchronizer, for example).
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $stdcell -dont_use {sg13g2_dfrbp_*} -dont_use {sg13g2_dfrbpq_2} -dont_use {sg13g2_sdf*}
opt_clean

# ABC maps for delay at the clock period (strash, dch, map, then sizing) and inserts no
# buffers. Its buffer trees would double the cell count, and repair after placement builds
# better ones.
set abc_args {}
foreach cell {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_buf_16 sg13g2_inv_16} {
    lappend abc_args -dont_use $cell
}
set period_ps [expr {round([dict get [lindex [dict get $design clocks] 0] period_ns] * 1000)}]
abc -liberty $stdcell -D $period_ps -script flow/abc.script {*}$abc_args
opt_clean -purge

# TIES AND PORT BUFFERS
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# FLAT NETLIST
# Cells of the banks get public names first, since flattening prefixes only public names.
yosys rename -enumerate -pattern cell_% dcu_bank*/t:*
setattr -mod -unset keep_hierarchy dcu_bank*
flatten
opt_clean -purge
check -assert

# REPORTS
set stat_args {}
foreach library $libraries {
    lappend stat_args -liberty $library
}
tee -o $build/synth_stat.txt stat {*}$stat_args
tee -q -o $build/synth_stat.json stat -json {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
