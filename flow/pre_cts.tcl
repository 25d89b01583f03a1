# SRAM clock pins taken off the register tree

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would balance them to the registers. They get a branch of
# their own after the tree, scheduled early by the level's offset (flow/post_cts.tcl).
set ::srp_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term {A_CLK B_CLK} {
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 932 "[$inst getName]/$term has no net"
    }
    lappend ::srp_sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "srp: [llength $::srp_sram_clock_pins] SRAM clock pins taken off the tree"
