# Top metal revision 1 on base layers 2.0, REVISION index 7

# Name the change's nets after the revision it makes
set eco_name rev2001

# Read the index bits of the frame behind their input buffers
set eco_sources [dict create]
foreach bit {0 1 2 3} {
  port_source in$bit ring_in_data\[$bit\]
}

# Find the header strobe that loads the read word
set read_word0 [node_register "u_top_ring.u_node.read_word\[0\]"]
eco_header u_top_ring.u_node $read_word0

# Decode index 7 (0111) with the header, and set bit 0 of the read word
# The read word's bit 0 was zero for index 7, so XOR serves as OR. No input is tied, since each cluster's
# tie-high cell already drives its fanout limit.
lappend eco_gates \
  index_high_n nand {A in2 B in1} \
  strobe_n nand {A in0 B header} \
  other or {A strobe_n B in3} \
  revision nor {A other B index_high_n} \
  word0 xor {A word0_in B revision}

set eco_rewire [list $read_word0 D word0]

# Place every gate by the read word's bit 0
set eco_places [dict create]
foreach {gate role pins} $eco_gates {
  dict set eco_places $gate [list $read_word0]
}
