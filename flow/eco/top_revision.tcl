# Top REVISION register, index 7

# Read the index and type bits of the frame behind their input buffers
set eco_sources [dict create]
foreach bit {0 1 2 3 7} {
  dict set eco_sources in$bit [port_buffer_net ring_in_data\[$bit\]]
}

# Take the header strobes as synthesis left them in the release 1.2 netlist
# _03276_ is low for a header byte (a byte taken at position 0), and _04563_ is low for a header that names
# node 0. Both are checked by the equivalence of the changed netlist with the patched RTL.
dict set eco_sources header_n [find_net _03276_]
dict set eco_sources mine_n [find_net _04563_]

# Decode index 7 with the header, and set bits 0, 9 and 12 of the read word
# Every gate type has one spare a cluster here, so each type is used once where it can be; the read word of
# index 7 was zero, and so was the replace flag of its frame, so XOR, XNOR and a multiplexer that passes its
# select serve as OR. Gates with an input to spare take one input twice, since each cluster's tie-high cell
# already drives its fanout limit.
set eco_gates {
  index_high and {A in2 B in1}
  index_all nand {A index_high B in0}
  index_n or {A index_all B in3}
  revision aoi {A1 index_n A2 index_n B1 header_n}
  word12 xor {A word12_in B revision}
  word0 mux {S revision A0 word0_in A1 revision}
  revision_n inv {A revision}
  word9 xnor {A word9_in B revision_n}
  read_frame nor {A mine_n B in7}
  replace_read_n oai {A1 read_frame A2 read_frame B1 revision}
  replace xnor {A replace_in B replace_read_n}
}

# Take slice 0's scan enable one stagger delay earlier
# The slice's model on sign-off's slow extraction asks 0.07 ns more setup at its scan_en pin, and the path from
# the scan_en port through the stagger delays then misses by 0.04 ns in shift at the slow corner. A spare
# buffer drives slice 0's branch from the input of the last delay cell, which leaves that branch over 2 ns of
# hold at the fast corner.
dict set eco_sources scan_en_early [find_net scan_en_delay_106342]
lappend eco_gates scan_en_slice0 buf {A scan_en_early}

set eco_rewire {
  load_slew5411 A scan_en_slice0
  {u_top_ring.u_node.read_word[0]$_DFFE_PN0P_} D word0
  {u_top_ring.u_node.read_word[9]$_DFFE_PN0P_} D word9
  {u_top_ring.u_node.read_word[12]$_DFFE_PN0P_} D word12
  {u_top_ring.u_node.frame_replace$_DFFE_PN0P_} D replace
}

# Place the register's gates near its four registers, and the scan-enable gate beside the last delay cell
set node_registers {{u_top_ring.u_node.read_word[0]$_DFFE_PN0P_} {u_top_ring.u_node.read_word[9]$_DFFE_PN0P_}
  {u_top_ring.u_node.read_word[12]$_DFFE_PN0P_} {u_top_ring.u_node.frame_replace$_DFFE_PN0P_}}
set eco_places [dict create]
foreach {gate role pins} $eco_gates {
  dict set eco_places $gate $node_registers
}
dict set eco_places scan_en_slice0 scan_en_delay_106341

# Keep the scan-enable gate in the nearest cluster, since the drive of a spare into the long wire to slice 0
# sets its gain
dict set eco_distances scan_en_slice0 100
