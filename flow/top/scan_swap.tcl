# Top scan flip-flop swap

# Replace each flip-flop by its scan twin under the same name
# The twins have two pins more, so each cell is made anew and its nets are
# joined again by pin name. Every top flip-flop shifts on the top group's
# clock. The shift data pins stay open until the chains are stitched after
# placement.
#
# The flip-flops take scan enable from the late slices' latch, which is open
# while the top's clock is low, and not straight from the port. scan_en counts
# from the clock's edge at the pin, and the top's edge comes two stagger steps
# and a tree later: on the port, hold at some 2,400 enables would each need
# that much delay, and behind the latch only its one data pin does.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set scan_enable [[[$block findInst u_late_scan_en_latch.u_cell] findITerm Q] getNet]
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
# Besides them the top may hold only latches (lockup and scan enable), the
# queue macro and the slices.
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[$master findMTerm SCD] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} continue
  puts "scan swap: [$inst getName] ([$master getName]) is no scan flip-flop"
  incr plain
}
if {$plain} {
  error "scan swap: $plain registers are no scan flip-flops"
}
puts "scan swap: $swapped flip-flops swapped"
