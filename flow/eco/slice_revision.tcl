# Slice REVISION register, index 6

# Read the index and type bits of the frame behind their input buffers
set eco_sources [dict create]
foreach bit {0 1 2 3 7} {
  dict set eco_sources in$bit [port_buffer_net ring_in_data\[$bit\]]
}

# Take the header strobes as synthesis left them in the release 1.2 netlist
# _00587_ is low for a header byte (a byte taken at position 0), and _26231_ is low for a header that names
# this node. Both are checked by the equivalence of the changed netlist with the patched RTL.
dict set eco_sources header_n [find_net _00587_]
dict set eco_sources mine_n [find_net _26231_]

# Decode index 6 with the header, and set bits 0, 9 and 12 of the read word
# The read word of index 6 was zero, and so was the replace flag of its frame, so XOR and a multiplexer that
# passes its select serve as OR here; they spread the change over more spare types. No input is tied, since
# each cluster's tie-high cell already drives its fanout limit.
set eco_gates {
  index_low nor {A in3 B in0}
  index_high and {A in2 B in1}
  index_n nand {A index_low B index_high}
  revision aoi {A1 index_n A2 index_n B1 header_n}
  word0 or {A word0_in B revision}
  word9 xor {A word9_in B revision}
  word12 mux {S revision A0 word12_in A1 revision}
  other_frame or {A mine_n B in7}
  replace_read nor {A index_n B other_frame}
  replace xor {A replace_in B replace_read}
}

set eco_rewire {
  {u_ring.u_node.read_word[0]$_DFFE_PN0P_} D word0
  {u_ring.u_node.read_word[9]$_DFFE_PN0P_} D word9
  {u_ring.u_node.read_word[12]$_DFFE_PN0P_} D word12
  {u_ring.u_node.frame_replace$_DFFE_PN0P_} D replace
}

# Place the decode among the four registers and each output gate beside its register
set node_registers {{u_ring.u_node.read_word[0]$_DFFE_PN0P_} {u_ring.u_node.read_word[9]$_DFFE_PN0P_}
  {u_ring.u_node.read_word[12]$_DFFE_PN0P_} {u_ring.u_node.frame_replace$_DFFE_PN0P_}}
set eco_places [dict create]
foreach gate {index_low index_high index_n revision other_frame replace_read} {
  dict set eco_places $gate $node_registers
}
foreach {flop pin gate} $eco_rewire {
  dict set eco_places $gate [list $flop]
}
