# scan flops
# Chains are stitched later by the project's own script; here every flop only takes its scan twin, while the
# core is still empty.
set_dft_config -max_chains 8 -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en -scan_in_name_pattern {scan_in[{}]} -scan_out_name_pattern {scan_out[{}]}
report_dft_config
scan_replace

# scan_replace takes the twin with a complementary output (sdfrbp, sedfxbp), which is 12% larger than the one
# with Q alone and whose QN is never used here, so each is rebuilt on the smaller master with its nets.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend connections [[$iterm getMTerm] getName] $net
  }
  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$replacement findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 901 "$name: [$master getName] has no pin $pin"
    }
    $iterm connect $net
  }
}

set db [ord::get_db]
set replaced 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__s\w*df\w*)bp_(\d+)$} $master -> stem size]} continue
  set smaller [$db findMaster ${stem}tp_$size]
  if {$smaller ne "NULL"} {
    replace_master $inst $smaller
    incr replaced
  }
}
puts "scan flops rebuilt without QN: $replaced"

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SCE] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
puts "scan flops: $scan_flops"
