# Top via resistance

# Give each cut layer the kit's own resistance again
# The platform's wire settings put 2 ohms on Via1 to Via4 (0.4 and 0.22 on the top vias), which the
# database keeps and extraction then reads. Sign-off extracts with the kit's values, 20 ohms on Via1 to
# Via4, and on the first layouts at 7.692 ns it read nets with many vias up to 0.32 ns slower than the
# flow did, clock nets among them.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
