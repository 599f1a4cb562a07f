# Block-aligned CONTROL on the 1.0 routed database: new registers, their logic,
# scan links and placement. Every 1.0 cell stays where it is.
# usage: CONTROL_INPUT=dir CONTROL_OUTPUT=dir openroad -exit eco/control_edit.tcl

source flow/scan_lib.tcl
source eco/control_lib.tcl

set input $::env(CONTROL_INPUT)
set output $::env(CONTROL_OUTPUT)
file mkdir $output
read_db $input/6_final.odb
set block [ord::get_db_block]
control::index_registers

# Signals of the 1.0 netlist
set reset [control::port_signal dsp_reset]
set sample_valid [control::port_signal sample_valid]
set sample_first [control::port_signal sample_first]
set position4 [control::state u_ffe/position\\\[4\\\]]
set sum_first2 [control::state u_ffe/sum_first_flag\\\[2\\\]]
set ffe_adapt [control::state u_regs/ffe_adapt]
set dfe_adapt [control::state u_regs/dfe_adapt]
for {set bit 0} {$bit < 4} {incr bit} {
  set dfe_step($bit) [control::state u_regs/dfe_step\\\[$bit\\\]]
}
set stage_valid4 [control::state u_dfe/stage_valid\\\[4\\\]]
set stage_first4 [control::state u_dfe/stage_first\\\[4\\\]]
set parity [control::state u_dfe/parity]
set entry_parity_read [control::state u_dfe/u_history.gen_port\\\[1\\\].data\\\[13\\\]]

# New registers, each on the clock, scan enable and chain of the 1.0 flop
# beside it. The names are those of the patched RTL's synthesis.
set ffe_registers {
  adapt_current           $_SDFFE_PP0P_ step_current\[0\]
  adapt_previous          $_SDFFE_PP0P_ step_previous\[0\]
  update_adapt\[0\]       $_SDFF_PP0_   sum_update_valid
  update_adapt\[1\]       $_SDFF_PP0_   update_valid
  update_adapt\[2\]       $_SDFF_PP0_   tap_valid
  block_dfe_adapt         $_SDFFE_PP0P_ step_current\[1\]
  block_dfe_step\[0\]     $_DFFE_PP_    step_current\[2\]
  block_dfe_step\[1\]     $_DFFE_PP_    step_current\[3\]
  block_dfe_step\[2\]     $_DFFE_PP_    step_previous\[1\]
  block_dfe_step\[3\]     $_DFFE_PP_    step_previous\[2\]
  equalized_dfe_adapt     $_SDFFE_PP0P_ equalized_first
}
set dfe_registers {
  adapt_even              $_SDFFE_PP0P_ parity
  adapt_odd               $_SDFFE_PP0P_ entry_valid
  update_adapt\[0\]       $_SDFF_PP0_   entry_valid
  update_adapt\[1\]       $_SDFF_PP0_   sum_valid
  update_adapt\[2\]       $_SDFF_PP0_   update2_valid
  update_adapt\[3\]       $_SDFF_PP0_   update1_valid
}
foreach {unit registers} [list u_ffe $ffe_registers u_dfe $dfe_registers] {
  foreach {name suffix partner} $registers {
    set key $unit/[string map {\\ {}} $name]
    set register($key) [control::add_register $unit/$name$suffix $unit/$partner]
  }
}

# FFE: adaptation bound per block, with the source block's copy in step with
# the update pipeline
control::set_unit u_ffe u_ffe/step_current\\\[0\\\]
set r [control::near $reset 1 u_ffe/step_current\\\[0\\\]]
set load_n [control::gate NAND2x1 load_n [list A [control::near $sample_valid 1 u_ffe/step_current\\\[0\\\]] \
  B [control::near $sample_first 1 u_ffe/step_current\\\[0\\\]]]]
set load [control::gate INVx1 load [list A $load_n]]
set crossing [control::gate OR2x2 crossing [list A [control::near $sample_first 1 u_ffe/step_current\\\[0\\\]] \
  B [control::near $position4 0 u_ffe/step_current\\\[0\\\]]]]
set crossing_n [control::gate INVx1 crossing_n [list A $crossing]]

set current_n $register(u_ffe/adapt_current)
set previous_n $register(u_ffe/adapt_previous)
control::drive u_ffe/adapt_current AOI221x1 [list A1 $load A2 [control::near $ffe_adapt 0 u_ffe/step_current\[0\]] \
  B1 $load_n B2 $current_n C $r]
control::drive u_ffe/adapt_previous AOI221x1 [list A1 $load A2 $current_n B1 $load_n B2 $previous_n C $r]
control::drive u_ffe/update_adapt\[0\] AOI221x1 [list A1 $crossing A2 $previous_n B1 $crossing_n B2 $current_n C $r]
control::drive u_ffe/update_adapt\[1\] NOR2x1 [list A $r B $register(u_ffe/update_adapt\[0\])]
control::drive u_ffe/update_adapt\[2\] NOR2x1 [list A $r B $register(u_ffe/update_adapt\[1\])]

# Feedback settings taken with the FFE's and passed on with the block
set block_adapt_n $register(u_ffe/block_dfe_adapt)
control::drive u_ffe/block_dfe_adapt AOI221x1 [list A1 $load A2 [control::near $dfe_adapt 0 u_ffe/step_current\[1\]] \
  B1 $load_n B2 $block_adapt_n C $r]
for {set bit 0} {$bit < 4} {incr bit} {
  control::drive u_ffe/block_dfe_step\[$bit\] AOI22x1 [list A1 $load \
    A2 [control::near $dfe_step($bit) 0 u_ffe/step_current\[0\]] B1 $load_n B2 $register(u_ffe/block_dfe_step\[$bit\])]
}
set first_n [control::near $sum_first2 0 u_ffe/equalized_first]
set first [control::gate INVx1 first [list A $first_n]]
set equalized_adapt_n $register(u_ffe/equalized_dfe_adapt)
control::drive u_ffe/equalized_dfe_adapt AOI221x1 [list A1 $first A2 $block_adapt_n B1 $first_n \
  B2 $equalized_adapt_n C [control::near $reset 1 u_ffe/equalized_first]]

# The FFE's update enable takes both blocks' bits in place of the register's
set apply [control::gate NOR2x1 apply [list A $current_n B $register(u_ffe/update_adapt\[2\])]]
control::replace_loads $ffe_adapt u_ffe/ [list $apply 1] all

# Feedback equalizer: the block's adaptation bound per parity like its steps,
# and the source block's copy in step with the updates
control::set_unit u_dfe u_dfe/parity
set r [control::near $reset 1 u_dfe/parity]
set parity_p [control::gate INVx1 parity [list A [control::near $parity 0 u_dfe/parity]]]
set valid_n [control::near $stage_valid4 0 u_dfe/parity]
set first4_n [control::near $stage_first4 0 u_dfe/parity]
set load_even [control::gate NOR3x1 load_even [list A $valid_n B $first4_n C [control::near $parity 0 u_dfe/parity]]]
set load_odd [control::gate NOR3x1 load_odd [list A $valid_n B $first4_n C $parity_p]]
set load_even_n [control::gate INVx1 load_even_n [list A $load_even]]
set load_odd_n [control::gate INVx1 load_odd_n [list A $load_odd]]
set even_n $register(u_dfe/adapt_even)
set odd_n $register(u_dfe/adapt_odd)
control::drive u_dfe/adapt_even AOI221x1 [list A1 $load_even A2 $equalized_adapt_n B1 $load_even_n B2 $even_n C $r]
control::drive u_dfe/adapt_odd AOI221x1 [list A1 $load_odd A2 $equalized_adapt_n B1 $load_odd_n B2 $odd_n C $r]

set read_odd_n [control::near $entry_parity_read 0 u_dfe/entry_valid]
set read_odd [control::gate INVx1 read_odd [list A $read_odd_n]]
set r [control::near $reset 1 u_dfe/entry_valid]
control::drive u_dfe/update_adapt\[0\] AOI221x1 [list A1 $read_odd A2 $odd_n B1 $read_odd_n B2 $even_n C $r]
control::drive u_dfe/update_adapt\[1\] NOR2x1 [list A $r B $register(u_dfe/update_adapt\[0\])]
control::drive u_dfe/update_adapt\[2\] NOR2x1 [list A $r B $register(u_dfe/update_adapt\[1\])]
control::drive u_dfe/update_adapt\[3\] NOR2x1 [list A $r B $register(u_dfe/update_adapt\[2\])]

# Tap 2 ticks as a symbol enters and tap 1 a stage later, so each takes the
# source bit of its own update stage
set apply2 [control::gate NOR2x1 apply_tap2 [list A $equalized_adapt_n B $register(u_dfe/update_adapt\[2\])]]
set apply1 [control::gate NOR2x1 apply_tap1 [list A $equalized_adapt_n B $register(u_dfe/update_adapt\[3\])]]
control::replace_loads $dfe_adapt u_dfe/ [list $apply2 1] accumulator2
control::replace_loads $dfe_adapt u_dfe/ [list $apply1 1] accumulator1

# The steps come from the block, not from the register
for {set bit 0} {$bit < 4} {incr bit} {
  control::replace_loads $dfe_step($bit) u_dfe/ [list $register(u_ffe/block_dfe_step\[$bit\]) 0] all
}

control::check_replaced
control::sweep
control::place_added
control::write_edit $output
