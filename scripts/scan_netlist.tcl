# Netlist of a stitched database for the scan shift simulation
read_db $::env(SCAN_DB)

# Taps, fillers and decaps have no signal pins and no model, so they stay out.
foreach inst [[ord::get_db_block] getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
  }
}

write_verilog $::env(SCAN_NETLIST)
