# timing view of a routed level in the scan shift mode at one corner, for the hand-off

source $::env(OFA_ROOT)/flow/read_layout.tcl

# The bypassed dividers pass clk_core to the forwarded clock ports through gates only. With the
# generated clocks on those ports taken off, the writer gives each a combinational arc from clk_core,
# which a functional clock arc can't describe.
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    puts "shift_views: [get_name $clock] becomes a combinational arc"
    delete_generated_clock $clock
  }
}

set design [[ord::get_db_block] getName]
set model $::env(OFA_VIEWS)/${design}_shift_$::env(OFA_CORNERS).lib
write_timing_model -library_name ${design}_shift_$::env(OFA_CORNERS) $model
