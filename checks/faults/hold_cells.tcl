# Deliberate fault for the hold-fixing area check

# Put twelve hold cells ahead of every data input of the packet FIFO SRAMs, named as hold repair names them
# Twelve take the partition's hold area over its 8% total; with the direct-copy tree two left it at 3.6%, which passed.
read_db build/ctb_port/4_cts.odb
set block_db [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set added 0
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach pin [$inst getITerms] {
    set pin_name [[$pin getMTerm] getName]
    if {![string match wdata_in* $pin_name] && ![string match waddr_in* $pin_name] || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    $pin disconnect
    for {set index 0} {$index < 12} {incr index} {
      set cell [odb::dbInst_create $block_db $delay_cell hold[expr {900000 + $added}]]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block_db hold_fault_net$added]
      [$cell findITerm Y] connect $net
      incr added
    }
    $pin connect $net
  }
}
puts "added $added hold cells ahead of the SRAM write pins"

# Write the faulty copy
file mkdir build/checks_fault/hold
write_db build/checks_fault/hold/ctb_port.odb
