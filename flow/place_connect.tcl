# Port buffers come in during global placement, which puts each anywhere
# along its port's net. Run 13 left the first or last cell of 113 of the 370
# ports 60 to 1,411 um from its pin: scan_in[4] met a 249 fF port net before
# its buffer, which the chip's driver would see and which the timing models
# hold as one lumped pin capacitance (0.077 ns off the block's own timing).
# Each port buffer is put at its pin, inside the core, and the port's net is
# set dont_touch, so that no repair adds a cell between pin and buffer; the
# long net is then the buffer's, inside the block, where repair sees it.
# Detailed placement legalizes the buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set longest 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {(abs($old_x - $x) + abs($old_y - $y)) / double([$block getDbUnitsPerMicron])}]
  set longest [expr {max($longest, $distance)}]
  $inst setLocation $x $y
  $net setDoNotTouch 1
  incr moved
}
puts [format "srp: %d port buffers put at their pins, the farthest moved %.1f um; their port nets are dont_touch" $moved $longest]
if {$moved < 300} {
  error "srp: only $moved port buffers found at their ports"
}

# Supply pins of the port buffers on the grid
global_connect
