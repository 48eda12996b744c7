# fill and decap cells
# The NPC of and2_0 spans 0.745 to 1.90 um of the cell's height, against 0.925 to 1.475 um in the decap
# cells, and the two broke npc.2 where they abutted in the routed layout of 2b9b71a. Fill cells carry no
# NPC, so a decap cell beside an and2_0 is swapped for fill cells of the same width.
proc place_fill {} {
  filler_placement {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*}
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set edges [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0"} {
      set box [$inst getBBox]
      dict lappend edges [$box yMin] [$box xMin] [$box xMax]
    }
  }
  set beside {}
  foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]] || \
        ![string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $edges [$box yMin]] && ([$box xMin] in [dict get $edges [$box yMin]] || \
        [$box xMax] in [dict get $edges [$box yMin]])} {
      lappend beside $inst
    }
  }
  foreach inst $beside {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [expr {[$box xMax] - $x}]
    set orient [$inst getOrient]
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set piece 0
    foreach size {8 4 2 1} {
      while {$width >= $size * $site_width} {
        set fill [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__fill_$size] ${name}_$piece]
        $fill setOrient $orient
        $fill setLocation $x $y
        $fill setPlacementStatus PLACED
        set x [expr {$x + $size * $site_width}]
        set width [expr {$width - $size * $site_width}]
        incr piece
      }
    }
  }
  puts "decap cells beside and2_0 swapped for fill [llength $beside]"
  global_connect
}
