# ------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of the slice and the top
# ------------------------------------------------------------------

# gatesyn tools/synth.tcl TOP OUT_DIR SOURCES...
lassign $argv top out
set sources [lrange $argv 2 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set threads  4

# The first threshold voltage gives the flip-flops.
set vts {LVT RVT SLVT}
array set vt_tag {LVT L RVT R SLVT SL}
set flop_tag $vt_tag([lindex $vts 0])

# ------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------

foreach vt $vts {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x21.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x21.lef

# ------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------

# Only DFFHQNx1 to x3 of the first threshold are left as flip-flops,
# because each has the scan twin SDFHx1 to x3 with the same pins. The
# weak xp cells stay barred as in the kit's own flow.
set barred {*xp*_ASAP7* *x1p*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
foreach vt [lrange $vts 1 end] {
  lappend barred DFFHQN*_ASAP7_75t_$vt_tag($vt)
}
set_dont_use $barred

# A synthesis for a metal-only patch maps the logic onto the spare pool's
# masters alone, which the environment lists.
if {[info exists ::env(POOL_MASTERS)]} {
  set_dont_use [concat $barred {*INV* *BUF* *NAND* *NOR* *AND* *OR* *XOR* *XNOR* *AO* *OA* *HB* *MAJ* *FA* *HA*}]
  unset_dont_use $::env(POOL_MASTERS)
}

set_tie_cells -high [list TIEHIx1_ASAP7_75t_$flop_tag H] -low [list TIELOx1_ASAP7_75t_$flop_tag L]
set_thread_count $threads

# ------------------------------------------------------------------
# Sources and register policy
# ------------------------------------------------------------------

# The rev-B write queue, its level counter and the hold path are idle in
# rev A, so every register is kept by name and in its own polarity.
# A register listed in the flow's kept file stays although nothing
# reads it.
set kept_list flow/$top.kept
if {[file exists $kept_list]} {
  set_register_policy -also $kept_list keep
} else {
  set_register_policy keep
}
set_keep_registers
set_design_rules -same_polarity

if {$top eq "sumbing_tdq"} {
  read_rtl -top $top -blackbox tdq_slice $sources
} else {
  read_rtl -top $top $sources
}
link_design

read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

# ------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------

file mkdir $out/stages
synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv

report_results            > $out/results.rpt
report_cell_usage -flat   > $out/cells.rpt
report_design_area        > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns                > $out/wns.rpt
report_tns                > $out/tns.rpt
