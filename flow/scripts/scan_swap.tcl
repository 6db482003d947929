# Scan flops in place of the plain ones
# swapMaster refuses a master with more pins (ODB-0045), so each flop is rebuilt under its own
# name on the scan master. SE goes to the scan enable port and SI to the flop's own QN until
# the chains are stitched.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $flop_cell} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block $name.QN]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan: $swapped $flop_cell flops rebuilt as $scan_flop"
