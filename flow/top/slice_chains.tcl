# Slice chain segment lengths

set platform $::env(PLATFORM_DIR)
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_db $::env(SLICE_DB)
set block [ord::get_db_block]

# Find the cell that a net shifts into, through buffers and inverters
# Repair may put buffers between one flip-flop's output and the next one's
# shift data pin, so each net is followed through single-input cells.
proc next_stage {net} {
  set queue [list $net]
  set ports {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop $inst]
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
  }
  if {[llength $ports]} {
    return [list port [lindex $ports 0]]
  }
  return {}
}

# Trace each chain from its scan_in pin to its scan_out pin
set report [open $::env(CHAIN_REPORT) w]
set chains 0
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]] {
  if {![regexp {^scan_in\[(\d+)\]$} $bterm -> chain]} continue
  set net [[$block findBTerm $bterm] getNet]
  set length 0
  while 1 {
    set found [next_stage $net]
    if {$found eq ""} {
      error "slice chains: chain $chain ends after $length flip-flops at net [$net getName]"
    }
    lassign $found kind object
    if {$kind eq "port"} break
    incr length
    set net [[$object findITerm Q] getNet]
  }
  if {$object ne "scan_out\[$chain\]"} {
    error "slice chains: scan_in\[$chain\] reaches $object"
  }
  puts $report "$chain $length"
  puts "slice chains: segment $chain, $length flip-flops"
  incr chains
}
close $report
if {$chains == 0} {
  error "slice chains: no scan_in pins on [$block getName]"
}
