# ECO rounds on the routed database, timed on the flow's own extraction. The nets that a round routes again are
# timed on global-route estimates until the next round, so setup and hold are repaired with margin.
set eco_setup_margin 0.25
set eco_hold_margin 0.08
# The final sizing round reads the extraction of the whole layout, where the setup rounds time their own new routes
# on estimates. In run r12 the kit-update ECO's setup rounds read +0.27 ns on a fit engine path that ended at
# +0.09 ns once routed, so the last round repairs to a margin of its own.
set eco_final_setup_margin 0.15
# Nets routed again are timed on global-route estimates during the round, which read up to 20% below their
# extraction where they cross an SRAM on Metal5, so slew and capacitance get a 25% margin.
set eco_slew_margin 25
set eco_cap_margin 25
# port registers more than port_clock_lead ahead of their clock's mean arrival (ns, slow corner) get clock buffers,
# port_clock_step each, until within port_clock_target; those as far behind it move up their branch of the tree
set port_clock_lead 0.35
set port_clock_target 0.2
set port_clock_step 0.15
set port_clock_buffer sg13g2_buf_2
# the head of the chain of moved port registers, beside the upper net's driver, drives the wire to them
set port_clock_head_buffer sg13g2_buf_8
# a late port register's clock pin moves up through these tree buffers only, onto a net with fewer loads than the
# kit's fanout limit
set port_clock_tree_buffers sg13g2_buf_*
set port_clock_max_fanout 8
# clock pins moved up the tree go behind a buffer chain of their own in groups of at most this many
set port_clock_group 4
# drivers over the kit's fanout limit that repair_design leaves get a buffer of this cell for their farthest loads
set fanout_limit 8
set fanout_split_buffer sg13g2_buf_2
# Register clock pins over clock_slew_bound (ns) at the slow corner get a buffer among them; typical's limit of 0.15 ns
# is about 0.19 ns at the slow corner on this tree.
set clock_slew_bound 0.17
set clock_slew_buffer sg13g2_buf_8
# far clock pins are grouped by place within boxes of this width plus height (um), one buffer each
set clock_slew_span 150
# After repair_design, drivers whose net the extraction reads within this many percent of a capacitance or slew limit
# are sized up or buffered (flow/extracted_electrical.tcl). The flow's extraction read the one pin that failed run
# r17's kit-update ECO at 610.80 fF, as sign-off did, and the inputs of that run's later frozen rounds read no pin
# above 93% of its limit.
set eco_extracted_margin 5
set eco_extracted_buffer sg13g2_buf_4
