# Top scan chains and checks at global placement

source $::env(PROJECT_FLOW_DIR)/lib/post_global_place.tcl

# Move each chain's top segment from ahead of u_chan0 to behind u_chan3, so
# that every partition's scan input keeps the driver that it has in the
# synthesized netlist and only the top's scan_out ports are rewired.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
for { set chain 0 } { $chain < 4 } { incr chain } {
  set entry [[$block findInst u_chan0] findITerm "scan_in\[$chain\]"]
  set exit [[$block findInst u_chan3] findITerm "scan_out\[$chain\]"]
  set segment_end [$entry getNet]
  set partition_end [$exit getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set port_buffer ""
  if { $port_net ne $partition_end } {
    foreach iterm [$port_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set port_buffer [$iterm getInst]
      }
    }
    if { $port_buffer eq "" || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]
         || [[$port_buffer findITerm A] getNet] ne $partition_end } {
      utl::error FLW 950 "scan_out\[$chain\] is on [$port_net getName], driven neither by u_chan3 ([$partition_end getName]) nor by a buffer on it"
    }
  }

  # Find the segment's first cell on the buffered scan_in net.
  set start_net [buffered_net [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set first ""
  foreach load [$start_net getITerms] {
    set name [[$load getMTerm] getName]
    if { $name eq "SCD" || ($name eq "D" && [string match *dllrq* [[[$load getInst] getMaster] getName]]) } {
      set first $load
    }
  }
  if { $first eq "" || $segment_end eq $start_net } {
    utl::error FLW 951 "Chain $chain has no top segment ahead of u_chan0"
  }

  # Rewire: scan_in to u_chan0, u_chan3 to the segment, the segment to scan_out.
  $entry disconnect
  $entry connect $start_net
  $first disconnect
  $first connect $partition_end
  if { $port_buffer ne "" } {
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $segment_end
  } else {
    $port disconnect
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm A] connect $segment_end
    [$buffer findITerm X] connect $buffered
    $port connect $buffered
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  puts "Chain $chain: u_chan0 to u_chan3, then the top segment from [[$first getInst] getName]"
}
