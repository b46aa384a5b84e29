# ============================================================================
# first_stages.tcl
# Chain-end rules on planted synchronizer stages
# ============================================================================

# Builds a two-clock block in which repair buffers and inverters stand
# between every synchronizer's first stage and its source, then asks the
# scan procedures for each stage and for the chain end. Inputs from the
# environment: SCAN_TCL and LEF_DIR.
read_lef [file join $::env(LEF_DIR) sg13g2_tech.lef]
read_lef [file join $::env(LEF_DIR) sg13g2_stdcell.lef]
source $::env(SCAN_TCL)

set db [ord::get_db]
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip first_stages]

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc input_port {name} {
  set net [new_net $name]
  [odb::dbBTerm_create $net $name] setIoType INPUT
  return $net
}

# Creates a cell and connects its pins; returns the net on its output pin.
proc add_cell {master name output args} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  set net [new_net "${name}_$output"]
  [$inst findITerm $output] connect $net
  return $net
}

proc repeaters {prefix net masters} {
  set index 0
  foreach master $masters {
    set pin [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]
    set net [add_cell $master "${prefix}_repair_$index" $pin A $net]
    incr index
  }
  return $net
}

proc add_flop {name clock data reset} {
  return [add_cell sg13g2_sdfrbpq_1 $name Q CLK $clock D $data RESET_B $reset]
}

# ----------------------------------------------------------------------------
# Planted block
# ----------------------------------------------------------------------------

set clock_a [input_port clk_a]
set clock_b [input_port clk_b]
set reset_a [input_port rst_a_n]
set reset_b [input_port rst_b_n]
set data    [input_port data_in]

set reset_a_buffered [repeaters reset_a $reset_a {sg13g2_buf_4}]
set reset_b_buffered [repeaters reset_b $reset_b {sg13g2_buf_2 sg13g2_buf_1}]
set clock_a_leaf     [repeaters clock_a $clock_a {sg13g2_buf_8}]

# Reset synchronizer of clock A, its constant behind an inverter pair
set high [add_cell sg13g2_tiehi high L_HI]
set reset_first [add_flop reset_first $clock_a [repeaters reset_first $high {sg13g2_inv_1 sg13g2_inv_2}] $reset_a_buffered]
add_flop reset_second $clock_a $reset_first $reset_a_buffered

# Reset of clock A sampled by clock B
add_flop level_first $clock_b [repeaters level_first $reset_a {sg13g2_buf_2 sg13g2_inv_2 sg13g2_inv_2}] $reset_b_buffered

# Request level from clock A into clock B
set launch [add_flop launch $clock_a_leaf [repeaters launch $data {sg13g2_buf_1}] $reset_a_buffered]
add_flop request_first $clock_b [repeaters request_first $launch {sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_2}] $reset_b_buffered

# Same clock behind an inverter pair, and a tied reset behind a buffer
add_flop local $clock_a_leaf [repeaters local $launch {sg13g2_inv_2 sg13g2_inv_1}] $reset_a_buffered
set low [add_cell sg13g2_tielo low L_LO]
add_flop untied $clock_a $launch [repeaters untied $low {sg13g2_buf_1}]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set passed 0
set failed 0

proc verdict {ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS $text"
  } else {
    incr ::failed
    puts "FAIL $text"
  }
}

proc flop {name} {
  return [$::block findInst $name]
}

# A planted stage only counts if repair cells stand directly on its pin,
# where the plain driver test cannot see past them.
proc behind_repeater {name pin} {
  set net [[[flop $name] findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

foreach {name pin} {reset_first D reset_first RESET_B level_first D request_first D local D untied RESET_B} {
  verdict [behind_repeater $name $pin] "planted: $pin of $name is driven by a buffer or inverter"
}

set stages {
  reset_first   1  "constant behind an inverter pair"
  level_first   1  "reset port of clock A behind a buffer and an inverter pair"
  request_first 1  "flop of clock A behind inverters and a buffer"
  reset_second  0  "second stage"
  launch        0  "data port behind a buffer"
  local         0  "flop of its own clock behind an inverter pair"
}
foreach {name expected reason} $stages {
  if {[catch {is_first_sync_stage [flop $name]} seen]} {
    verdict 0 "first stage $name: $seen"
  } else {
    set word [expr {$expected ? "a first stage" : "no first stage"}]
    verdict [expr {$seen == $expected}] "$name is $word ($reason), the rule says $seen"
  }
}

set resets {
  reset_first 1  "port behind a buffer"
  level_first 1  "port behind two buffers"
  untied      0  "tie cell behind a buffer"
}
foreach {name expected reason} $resets {
  if {[catch {has_reset [flop $name]} seen]} {
    verdict 0 "reset of $name: $seen"
  } else {
    set word [expr {$expected ? "a reset" : "no reset"}]
    verdict [expr {$seen == $expected}] "$name has $word ($reason), the rule says $seen"
  }
}

# Every flop after local is a first stage or has no reset.
set order {}
foreach name {reset_second launch local untied level_first request_first reset_first} {
  lappend order [flop $name]
}
if {[catch {[lindex [settle_end $order] end] getName} last]} {
  verdict 0 "chain end: $last"
} else {
  verdict [expr {$last eq "local"}] "the chain ends on local, the stitcher chose $last"
}

puts "first_stages: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
