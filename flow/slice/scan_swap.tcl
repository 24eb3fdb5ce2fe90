# Scan flip-flop swap

# Replace each flip-flop by its twin under the same name
# The twins have two pins more, so the cell is made anew and its nets joined again by pin name.
# The shift data pins stay open until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $scan_twins [$master getName]]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins [$master getName]]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

# Check that every register is now a scan flip-flop
# Clock gates and the banks are the only other sequential cells that a slice may hold.
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[$master findMTerm SCD] ne "NULL" || [$master findMTerm GCLK] ne "NULL"} continue
  puts "scan swap: [$inst getName] ([$master getName]) is no scan flip-flop"
  incr plain
}
if {$plain} {
  error "scan swap: $plain registers are no scan flip-flops"
}
puts "scan swap: $swapped flip-flops swapped"
