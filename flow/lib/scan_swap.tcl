# Scan flop swap

# Swap every flop for its scan twin before the core is sized, so that the
# scan cells count in the utilization. The platform's grid crashes
# scan_replace, which therefore runs ahead of it.
scan_replace

# Drive every scan enable from scan_en
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set enable_pin [$inst findITerm SCE]
  if { $enable_pin eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  $enable_pin connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped"
