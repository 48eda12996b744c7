add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The met5 straps are the top's own straps at its pitch and offset, and they are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_MET4_WIDTH) -pitch $::env(PDN_MET4_PITCH) \
  -offset $::env(PDN_MET4_OFFSET)
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_MET5_WIDTH) -pitch $::env(PDN_MET5_PITCH) \
  -offset $::env(PDN_MET5_OFFSET)
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
# The rings lie on met3 and met4 under the macro obstruction, so the met5 straps that cross a macro
# drop onto them with met4 to met5 vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {1 1 1 1} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# grid checks
set missing 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "pdn: $message"
    incr missing
  }
}

# met4 to met5 vias of each SRAM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set box [$inst getBBox]
  set counts {}
  foreach net {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "met4" || [[$via getTopLayer] getName] ne "met5"} {
          continue
        }
        lassign [$wire getViaXY] x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          incr count
        }
      }
    }
    lappend counts $count
    if {$count == 0} {
      incr missing
    }
  }
  puts "pdn: [$inst getName] met4-met5 vias VDD [lindex $counts 0] VSS [lindex $counts 1]"
}
if {$missing} {
  error "$missing power grid checks failed"
}
