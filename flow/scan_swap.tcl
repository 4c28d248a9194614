# SCAN FLOP SWAP
# OpenROAD's scan_replace crashes on ASAP7, so each DFFHQN is replaced by its
# SDFH twin here. The twin has only QN as well, so every chain inverts. The
# spine's reset synchronizer stages keep their asynchronous flops, which have
# no scan twin. Until the chains are stitched after global placement, each
# scan input takes its own flop's output, which adds no pull to the placer.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^DFFASRHQN} $master] && [regexp {u_(core|axi|core_axi)_sync[./]stages} $name]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "No scan twin for $master"
  }

  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm QN] connect $output_net
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output_net
  incr swapped
}

# Every other flop must have become a scan flop
set left {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && [$inst getName] ni $kept} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  utl::error FLW 903 "[llength $left] flops have no scan twin, first [lindex $left 0]"
}
utl::info FLW 904 "Swapped $swapped flops for scan flops, kept [llength $kept] synchronizer stages"
