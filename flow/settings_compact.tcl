# =============================================================================
# settings_compact.tcl    Settings of the compact derivative, dlf_top_compact
# =============================================================================

# Read after settings.tcl when the make variable BLOCK selects the
# derivative. Only what differs from dlf_top's settings stands here. The
# figures are derived in the specification's section on the derivative,
# and the trials behind them are run r28's.

set block_name             dlf_top_compact

# =============================================================================
# Floorplan
# =============================================================================

# The second SoC's slot, 2950 x 1870 um, with the utilization and aspect
# that the netlist gives it, counted as for dlf_top
set utilization            0.576
set aspect_ratio           1.578
set die_width              2950.0
set die_height             1870.0

# Rows of four macros leave 206.5 um of the core's width. The read channels
# give up 10 um each and the write channel 10 um, so that each row end
# keeps 28.3 um beside the end macros' write controls. A read channel of
# 25 um and a write channel of 70 or 80 um overflowed global routing
# (trials t2, t4, t8).
set read_channel           30.0
set write_channel          90.0

# The pins follow the derivative's own plan (flow/pin_plan.tcl) in place of
# release 1.2's table, whose east pins lie outside the slot
set pin_plan               1
set pin_pitch              2.04

# pdngen adds straps of its own in the row ends and read channels, and four
# VSS straps in the east row end touched a reserved track there, which the
# grid stage then moves aside (placement p1 of run r29)
set shift_straps_off_tracks 1

# =============================================================================
# Placement
# =============================================================================

# The street holds the logic at a mean window density of 0.38, against
# 0.28 in dlf_top, and global placement pushed leaf, merge-node and time
# base registers into the row ends and margins. They took row leaves and
# long routes: 29.1 mW of clock power at the tree stage and 508 delay
# cells (trial t8), and 26.2 mW and 120 with the street alone (trial t15).
set place_street_only      1
set register_places        flow/places/dlf_top_compact.txt

# =============================================================================
# Routing
# =============================================================================

# The lanes' buses to the north write channel cross the upper street beside
# the taps' column, where global routing left 15 to 17 horizontal tracks a
# gcell and relief rounds did not converge (seed 2 of the first four
# placements, 3 edges after five rounds). Global routing takes a further
# twentieth of met1, as trials t5, t8 and t12 to t15 did, whose detailed
# routing ended without a marker. With the merge nodes' gated leaves, whose
# nets up to the last inverter before the registers run on met3 and met4
# beside the taps' column, one edge to seven stayed one horizontal track
# over through five relief rounds, with one site or two of padding. A
# further 3% of met1 cleared every edge in the first global route (trial
# p8 of run r33).
set route_adjustments      {met1 0.12 met2 0.05 met3 0.0 met4 0.0}

# With the merge nodes' gated leaves, three edges in the street's middle
# stayed one horizontal track over through five relief rounds of one-site
# padding (3, 1, 2, 2 and 3 edges). With two sites each side of the dense
# cells while the routing stage legalizes, its first round left none and
# setup held +0.108 ns on global routes (trial p4 of run r33).
set route_pad_sites        2

# Where relief rounds leave edges over, global routing takes a further
# twentieth of met1, as dlf_top does from its 20%, and no share of met2.
# On release 1.6's final netlist the relief rounds left four to five
# vertical met2 edges one track over beside leaf 2's key nets, every one
# with free tracks under the 5% that the fallback held back (trial x4 of
# run r41); without that share none was left over (trial g1).
set route_fallback_adjustments {met1 0.07 met2 0.0 met3 0.0 met4 0.0}

# =============================================================================
# Clock tree
# =============================================================================

# A level cell over gate copies in the north margin and in the street stood
# in the margin, 430 um from a street copy, which then came 0.58 ns after
# the next latest unit, and the balance delayed 127 of the 128 lowest-level
# cells to it (trial t5). Levels are split at the street's edges too.
set clock_levels_by_side   1

# =============================================================================
# Decap
# =============================================================================

# Need of the block in pF and of the logic in fF per um2 of standard-cell
# area, derived as for dlf_top from the derivative's own power by part
# (trial t15, whose placement and tree the release's placement repeats)
set decap_need             4740.0
set decap_need_density     2.56

# =============================================================================
# Layout check targets
# =============================================================================

# The final netlist of release 1.6 at the floorplan (run r41), as for dlf_top
set check_utilization      57.6
set check_aspect           1.578
set check_limits           signoff/dlf_top_compact.limits.toml
