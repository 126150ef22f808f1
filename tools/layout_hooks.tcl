# Commands of the layout tool's own that the layout scripts call by these names

# Ports that reach a block pin at the die's edge take that pin's metal, and
# their nets need no wire.
proc join_edge_ports {} {
  promote_pins
}

# Repair leaves nets over and into hardened blocks alone against crosstalk,
# which no limit asks for. At the top it added 4,987 buffers at global route,
# on 4,559 nets over the partitions.
proc skip_crosstalk_cures {} {
  set_signoff_parts -noise_cures 0
}

# Congestion estimate of a placement
proc estimate_congestion {report} {
  check_routability -report_file $report
}
