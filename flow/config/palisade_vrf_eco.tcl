# ECO round of the top (flow/eco.tcl); no earlier stage reads these settings

# clock nets' non-default rule
# With r38's revision B, every round of the top that routed again stalled in detailed routing: all
# but one of its violations were M1 and M2 spacing at the pins of the 200 clock nets that carry the
# tree stage's double-spacing rule, and a copy of the marker round with that rule off ended its
# first pass with only the short it was mending. The top's rounds route with the rule off.
set eco_clear_clock_ndr 1

# clock leaves and slew by size
# Sign-off read two of revision B's clock-gate enables at 326.0 and 322.1 ps against 320 ps at the
# slow corner (run r36), where the round's own extraction had them under the limit after its swaps.
# With the rule above off, revision B's round of run r39 resized 128 drivers for slew at 10 ps of
# margin (296 steps), most of them the inverters that drive the compress partition's beat_data buses
# along the south channel, and its detailed route of the 739 nets that this touched ended with 226
# violations from its second pass to its 64th (shorts and cut spacing along the south channel),
# after one restart for DRT-1231. Its extraction then read hold at -81 ps, and the timing round's
# hold repair stopped on RSZ-3009. A round cannot reroute the south channel's buses at the top, so
# resizing and new cells stay off: the route stage now holds the partitions' input pins to the slew
# limit (flow/route.tcl), which left those nets over it. The Vt swaps for slew, which route nothing
# again, keep 10 ps of margin, and the clock-leaf step, which moves one buffer at a time, is on.
set eco_slew_margin_ps 10.0
set eco_resize_cells 0
set eco_clock_leaves 1

# new cells
# The backend settings place no new cells in the top's round (flow/config/palisade_vrf_backend.tcl,
# from run r27's stalled route of 96 new cells, with the clock nets' rule on). A round that placed
# hold buffers alone after the port-skew swaps was tried on both tops in run r40 and read hold far
# worse after its extraction (-49.7 ps on revision B, against -14.3 ps before it); its detailed
# route had been run with the untouched nets' guides cleared, which took their wires off (run r42,
# flow/eco.tcl), so that extraction read a die without wires. With every guide kept, the same kind
# of round on revision A of run r43, whose sign-off missed hold by 7.2 ps on input paths into the
# ingress slot registers after the swaps (flow: -17.3 ps with the flow-only margins), placed 137
# hold buffers, routed 680 nets again with no marker left, kept 99.9% of the other nets' wire data,
# and ended at +3.4 ps in the flow with setup unchanged at +15.4 ps. The tops' rounds therefore place
# hold buffers alone while hold fails after the swaps.
set eco_new_cells hold
# On run r44 the round's repair reached +0.3 ps with its 240th buffer (1% of the cells) and then
# stopped on RSZ-0060, the limit, which fails the stage.
set eco_hold_buffer_percent 2

# port skew
# Port registers beyond 42.5 ps of the mean clock arrival (the limit of 62.5 ps less 20) get Vt swaps
# of their clock buffers (flow/eco.tcl). On the routed tops of run r39 a trial of the step took the
# latest port register from +65.2 to +42.4 ps on revision A and revision B's from +65.4 and -78.3 ps
# to +41.3 and -46.1 ps, with setup unchanged; in the round of run r40, which swaps buffers only,
# revision A took 82 swaps (+65.2 to +40.3 ps) and revision B 86 (+59.1 and -80.5 to +41.6 and
# -48.7 ps, two registers left beyond 42.5 ps). The reset inputs, timed by
# set_max_delay alone, and scan_en, held constant in both modes, carry no port budget.
set eco_port_skew_margin_ps 20.0
set eco_port_skew_skip_ports {rst_n aresetn scan_en}

# router markers
# The markers that the route stage leaves are routed again alone, as at the partitions.
set eco_marker_round 1

# clock buffers beside the supply straps
# The round's step that moved clock buffers beside the M5 straps on the routed tops (run r40) is
# gone: its detailed route broke sign-off's routing check on both tops, and the tree stage now moves
# those buffers before routing (flow/config/palisade_vrf_backend.tcl).

# hold by clock Vt
# The last hold misses of run r41's final databases (-3.4 ps on revision A, -0.8 ps on revision B)
# had every data cell at RVT already, so the round swaps the capture or launch register's leaf
# clock buffer instead (flow/eco.tcl).
set eco_hold_clock_swaps 1
# Sign-off read one input path at -0.18 ps that the round had left just above zero (run r41), since
# it picks the port budgets' reference register over three corners; the step works to 2 ps.
set eco_hold_clock_margin_ps 2.0

# clock nets beside the hold buffers
# The round's detailed route keeps the wires of clock nets that only pass over a new cell
# (flow/eco.tcl, route_round). Revision A's hold round of run r45 had routed them again, its
# register tree's root net read 14.5 fF more at the final extraction, and hold that the round had
# repaired to +5.0 ps read -17.4 ps. With the wires kept the net still gained 12.8 fF, most of it
# coupling to new wires in the tracks that its double-spacing rule leaves free, since the round
# routes with the rule off (first pass of run r46), and the first round's extraction read hold at
# -12.7 ps on revision A and -14.7 ps on revision B (-13.4 and -16.2 ps in the second pass).
set eco_keep_passing_clock_nets 1
# A second hold round starts from the first one's extraction, while hold fails there (run r46's
# second pass: 94 and 74 more buffers, hold +0.7 and +4.7 ps at the final extraction, and +2.8 and
# +4.1 ps in sign-off).
set eco_hold_rounds 2

# port registers on an earlier clock net
# A port register that the Vt swaps leave beyond the bound may move its clock pin to a buffer of
# its own clock path within 20 um (flow/eco.tcl): revision B's scan-chain end in the command queue's
# fourth entry stayed at +69.9 ps after the swaps of run r45, and sign-off read 89.1 ps. In run r46
# it moved to the net of a buffer 6.2 um away, at +37.2 ps by the round's measure, and sign-off read
# revision B's port skew at 45.5 ps at SS and 56.9 ps at FF, where that register is the latest.
set eco_port_skew_rehang_um 20.0
