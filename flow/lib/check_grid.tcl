# Supply checks

# Connect every supply pin, then stop on any supply net that leaves a pin
# off the grid.
global_connect
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    utl::error FLW 901 "Supply net $net fails the grid check: $message"
  }
}
