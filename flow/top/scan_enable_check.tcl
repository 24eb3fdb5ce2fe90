# Scan enable reach

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $::env(SLICE_LEF)
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. .. scripts spare_rules.tcl]

# Break one functional flip-flop's scan enable for the self-test
if {[info exists ::env(BREAK_SCAN_ENABLE)]} {
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [is_spare $inst]} continue
    $pin disconnect
    $pin connect [odb::dbNet_create $block broken_scan_enable]
    odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] broken_scan_enable_tie
    [[$block findInst broken_scan_enable_tie] findITerm L_LO] connect [$block findNet broken_scan_enable]
    puts "scan enable: self-test, [$inst getName]/SCE tied low"
    break
  }
}

# Judge the spares apart
# Spare flip-flops hold their scan enable low on a tie of their own and stand in
# no chain, so they are held to being fully tied off instead.
set spares_pass [spare_verdict $block "scan enable"]

# Follow a pin's driver back to a port or to some other cell
# Buffers and inverters are passed, and the inversions counted. The late
# slices' scan-enable latch is passed too: in shift it is open while the
# top's clock is low and holds scan_en through the high phase.
proc source_of {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none $inversions]
    }
    foreach bterm [$net getBTerms] {
      return [list port:[$bterm getName] $inversions]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [list none $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_dllrq_1" && [$inst getName] eq "u_late_scan_en_latch.u_cell"} {
      set net [[$inst findITerm D] getNet]
    } else {
      return [list cell:[$inst getName] $inversions]
    }
  }
  return [list deep $inversions]
}

# Check every scan flip-flop and every slice's scan_en pin
set checked 0
set wrong {}
foreach inst [$block getInsts] {
  if {[is_spare $inst]} continue
  set pins {}
  if {[$inst findITerm SCE] ne "NULL"} {
    lappend pins [$inst findITerm SCE]
  } elseif {[[$inst getMaster] getName] eq "crs_slice"} {
    lappend pins [$inst findITerm scan_en]
  }
  foreach pin $pins {
    lassign [source_of $pin] origin inversions
    incr checked
    if {$origin ne "port:scan_en" || $inversions % 2} {
      lappend wrong "[$inst getName]/[[$pin getMTerm] getName] from $origin, $inversions inversions"
    }
  }
}
puts "scan enable: $checked pins checked"
if {[llength $wrong]} {
  foreach line [lrange $wrong 0 9] {
    puts "scan enable: $line"
  }
  error "scan enable: FAIL, [llength $wrong] pins do not follow scan_en"
}
if {!$spares_pass} {
  error "scan enable: FAIL, the spare flip-flops are not fully tied off or too few"
}
puts "scan enable: pass, every scan flip-flop and slice follows scan_en through buffers only"
