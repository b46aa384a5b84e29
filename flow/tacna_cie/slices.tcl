# ============================================================================
# slices.tcl
# Partition port registers and channel groups by partition
# ============================================================================

# The distribution, command and event registers of one partition port. Vector registers are flattened, so the bit index gives the partition
# through the width of one partition's field.
proc slice_of {path} {
  foreach {pattern width} {
    u_ingress/dist_valid 1  u_ingress/dist_marker 1  u_ingress/dist_last 1  u_ingress/dist_bit 1
    u_ingress/dist_channel 3  u_ingress/dist_tap 6  u_ingress/dist_i 12  u_ingress/dist_q 12
    u_sequencer/cmd_clear 1  u_sequencer/cmd_start 1  u_sequencer/busy_seen 1
    u_sequencer/cfg_valid 1  u_sequencer/cfg_addr 4
    u_registers/done_event 1  u_registers/drop_event 1  u_registers/missed_event 1
    u_registers/saturate_event 1
  } {
    if {[regexp "^${pattern}\\\[(\[0-9\]+)\\\]" $path -> bit]} {
      return [expr {$bit / $width}]
    }
  }
  return -1
}

# The channel group that holds the partition's channels, or -1.
proc group_of {path} {
  if {[regexp {^u_channels_([0-9]+)/} $path -> index]} {
    return $index
  }
  return -1
}
