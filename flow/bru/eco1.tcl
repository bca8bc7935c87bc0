# ----------------------------------------------------------------------------
# eco1.tcl : BRU revision 1.1 on spare cells
# ----------------------------------------------------------------------------

# The names below are those of the routed netlist of release 1.0, which is
# frozen. Each is checked against the function it must have before use.
set fanout_limit 8
set count_flops  {u_datapath.u_aging.count_*}

# ============================================================================
# AGE_PERIOD write strobe
# ============================================================================
# The strobe selects the data input of the register's load multiplexer. Its
# buffer tree, rooted at its inverse, gives the copies that new loads take.
set age_bit    [eco_inst {u_regs.cfg_age_period[23]$_DFFE_PP0P_}]
set age_load   [eco_inst u_regs._3681_]
set period_bit [eco_pin_net $age_load A2]
if {[eco_pin_net $age_bit Q] ne $period_bit} {
  flow_fail "ECO: [$age_load getName] is not the load multiplexer of [$age_bit getName]"
}
set strobe      [eco_pin_net $age_load B2]
set strobe_root [eco_buffer_root [eco_pin_net $age_load A1]]
if {[lsearch -exact [eco_buffer_tree $strobe_root] [list $strobe 1]] < 0} {
  flow_fail "ECO: [$strobe getName] is not the inverse of [$strobe_root getName]"
}

# ============================================================================
# Written flag
# ============================================================================
# Set by the first write after a core reset. Next state written | strobe.
# Every leaf of the clock tree near the register is full, so the flip-flop
# is taken from the spare group nearest to the closest leaf with room, which
# keeps the leaf's wire short at the cost of longer data wires.
set written_leaf [eco_clock_leaf core_clk $age_bit $fanout_limit]
lassign [eco_center [[net_driver $written_leaf] getInst]] leaf_x leaf_y
set written      [eco_spare dff $leaf_x $leaf_y]
lassign [eco_center $written] written_x written_y
set written_or   [eco_spare nor2 $written_x $written_y]
set written_inv  [eco_spare inv $written_x $written_y]
set written_q    [eco_new_net eco1_age_written]
set written_qn   [eco_new_net eco1_age_written_n]
set written_nor  [eco_new_net eco1_age_written_nor]
set written_next [eco_new_net eco1_age_written_next]

eco_connect $written     Q       $written_q
eco_connect $written     Q_N     $written_qn
eco_connect $written_or  A       $written_q
eco_connect $written_or  B       [eco_signal_copy $strobe_root 1 $written_or $fanout_limit]
eco_connect $written_or  Y       $written_nor
eco_connect $written_inv A       $written_nor
eco_connect $written_inv Y       $written_next
eco_connect $written     D       $written_next
eco_connect $written     CLK     $written_leaf
eco_connect $written     RESET_B [eco_reset_net $age_bit $written $fanout_limit]

# ============================================================================
# Tick count restart
# ============================================================================
# Two terms keep the count from reloading: the upper half not zero and the
# lower half above one. Held at 0, they load the next period into all 32
# bits. The third term is the count-one input of the tick, held at 0 so that
# no tick comes in the write's cycle. Each multiplexer selects the term while
# the strobe is low and keeps its A1 input on the spare group's tie cell,
# which gives the 0 during a write. These take the spare groups nearest to
# the count, ahead of the period bit's multiplexers.
set count_terms {
  high_nonzero  u_datapath.u_aging._01136_ {}                              u_datapath.u_aging.count_high*
  low_above_one u_datapath.u_aging._01149_ {}                              u_datapath.u_aging.count_low*
  count_one     u_datapath.u_aging._01152_ {u_datapath.u_aging._11082_ B1} u_datapath.u_aging.count_*
}
foreach {label name only reads} $count_terms {
  if {![eco_reads_only [eco_net $name] $reads]} {
    flow_fail "ECO: $name does not read the count registers $reads alone"
  }
  if {$only ne "" && ![eco_feeds_only [eco_inst [lindex $only 0]] u_datapath.u_aging.pass_*]} {
    flow_fail "ECO: [lindex $only 0] is not the tick that starts a pass"
  }
}
foreach {label name only reads} $count_terms {
  set term [eco_net $name]
  lassign [eco_center [[net_driver $term] getInst]] term_x term_y
  set hold_mux  [eco_spare mux2 $term_x $term_y]
  set held_term [eco_new_net eco1_count_${label}_held]

  set loads [eco_loads $term]
  if {$only ne ""} {
    set loads [list [list [eco_inst [lindex $only 0]] [lindex $only 1]]]
  }
  foreach load $loads {
    lassign $load inst pin
    eco_connect $inst $pin $held_term
  }
  eco_connect $hold_mux S  [eco_signal_copy $strobe_root 1 $hold_mux $fanout_limit]
  eco_connect $hold_mux A0 $term
  eco_connect $hold_mux X  $held_term
}

# ============================================================================
# Tick count loads the next period
# ============================================================================
# The count's load logic reads each period bit at one gate, which moves from
# the register's output to its data input. A write is then loaded in its
# own cycle, and in every other cycle the two are equal.
lassign [eco_center $age_bit] age_x age_y
set next_mux [eco_spare mux2 $age_x $age_y]
set next_bit [eco_new_net eco1_age_next_23]
set moved    0

for {set bit 0} {$bit < 32} {incr bit} {
  set period_flop [eco_inst "u_regs.cfg_age_period\[$bit\]\$_DFFE_PP0P_"]
  set target [eco_pin_net $period_flop D]
  if {$bit == 23} {
    set target $next_bit
  }
  foreach load [eco_loads [eco_pin_net $period_flop Q]] {
    lassign $load inst pin
    if {![string match u_datapath.u_aging.* [$inst getName]] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    if {[eco_feeds_only $inst $count_flops]} {
      eco_connect $inst $pin $target
      incr moved
    }
  }
}
if {$moved != 32} {
  flow_fail "ECO: $moved period bits feed the tick count's load logic alone, 32 expected"
}

# Bit 23 of the next period is 1 until the first write is under way, with
# the flag's inverted output as the 1.
eco_connect $next_mux S  $written_next
eco_connect $next_mux A0 $written_qn
eco_connect $next_mux A1 [eco_pin_net $age_bit D]
eco_connect $next_mux X  $next_bit

# ============================================================================
# Default period
# ============================================================================
# Bit 23 reads 1 until written: written ? register : 1. The register keeps
# its load multiplexer and its scan chain, and every other load takes the
# new bit.
set default_mux [eco_spare mux2 $age_x $age_y]
set default_bit [eco_new_net eco1_age_period_23]

foreach load [eco_loads $period_bit [list [list [$age_load getName] A2]]] {
  lassign $load inst pin
  if {$pin ne "SCD"} {
    eco_connect $inst $pin $default_bit
  }
}
eco_connect $default_mux S  $written_q
eco_connect $default_mux A0 $written_qn
eco_connect $default_mux A1 $period_bit
eco_connect $default_mux X  $default_bit

# ============================================================================
# Revision in ID
# ============================================================================
# The term that loads every set bit of ID on a read of ID also sets bit 0.
set id_bit  [eco_inst {u_apb.prdata[0]$_DFFE_PP0P_}]
set id_term [eco_pin_net [eco_inst u_apb._372_] C1]
foreach bit {8 17 20 22 25 30} {
  set set_bit [eco_inst "u_apb.prdata\[$bit\]\$_DFFE_PP0P_"]
  set gate [[net_driver [eco_pin_net [[net_driver [eco_pin_net $set_bit D]] getInst] A]] getInst]
  if {[[eco_pin $gate C1] getNet] ne $id_term} {
    flow_fail "ECO: bit $bit of ID is not loaded by [$id_term getName]"
  }
}
lassign [eco_center $id_bit] id_x id_y
set id_or    [eco_spare nor2 $id_x $id_y]
set id_inv   [eco_spare inv $id_x $id_y]
set id_next  [eco_pin_net $id_bit D]
set id_nor   [eco_new_net eco1_id_bit0_nor]
set id_set   [eco_new_net eco1_id_bit0_next]

eco_connect $id_or  A $id_next
eco_connect $id_or  B $id_term
eco_connect $id_or  Y $id_nor
eco_connect $id_inv A $id_nor
eco_connect $id_inv Y $id_set
eco_connect $id_bit D $id_set
